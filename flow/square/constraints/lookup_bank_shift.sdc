# the 2:1 block's shift constraints with the square's budgets
source flow/constraints/lookup_bank_shift.sdc
source flow/square/constraints/lookup_bank_budgets.sdc
