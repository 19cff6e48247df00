# the 2:1 block's func constraints with the square's budgets
source flow/constraints/search_reorder_func.sdc
source flow/square/constraints/search_reorder_budgets.sdc
