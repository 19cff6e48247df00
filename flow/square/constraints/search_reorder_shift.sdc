# the 2:1 block's shift constraints with the square's budgets
source flow/constraints/search_reorder_shift.sdc
source flow/square/constraints/search_reorder_budgets.sdc
