# the layout stages of a derivative product: the stage script runs under flow/scripts/product.tcl,
# which reads the product's settings after each level's own
PNR_PRODUCT_SCRIPT = tools/pnr_product.sh
PNR_PRODUCT_RUN = bash $(PNR_PRODUCT_SCRIPT)
