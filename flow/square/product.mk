# The square derivative: the 2:1 block's RTL, clocks, modes and ports, with its own outlines,
# arrangement, pins, port budgets and top floorplan.
export PRODUCT

include tools/product.mk

PNR_RUN = $(PNR_PRODUCT_RUN)
PRODUCT_STAGE_INPUTS = --input flow/scripts/product.tcl --input $(PNR_PRODUCT_SCRIPT)

# lookup_bank_SDC = flow/square/constraints/lookup_bank_func.sdc
# search_reorder_SDC = flow/square/constraints/search_reorder_func.sdc
FLOORPLAN_route_lookup = flow/square/route_lookup/floorplan.tcl
