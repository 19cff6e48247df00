# the 2:1 block's func constraints with the square's budgets
source flow/constraints/lookup_bank_func.sdc
source flow/square/constraints/lookup_bank_budgets.sdc
