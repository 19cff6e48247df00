# channel budgets of the square
# Dispatch and queue credits cross the 10 um channel to the bank above each stretch of the north
# edge, and the output buses go from the east edge to the result output stages in the east strip,
# so their top flops stand at most one 80 um segment from the pin. Keys and key credits, bank
# results and landing credits, the register bus and the reset keep the 2:1 block's budgets of
# three segments in and two out: the key pins of the top span the lower half of the west edge,
# the result bus runs 211 um from the banks' north edges, and the register decoder and the reset
# flop have no fixed place. Segments, stages, derate and clock offset as in the 2:1 block's
# derivation.
#   input max   (63 + 71) x 1.05 + 30 = 171, so 175
#   output max  (12 + 71) x 1.05 + 37 (setup at SS) + 30 = 154, so 155
set_output_delay {*}$core -max 155 $dispatch
set_input_delay {*}$core -max 175 $queue_credits
set_output_delay {*}$core -max 155 $results
set_input_delay {*}$core -max 175 $out_credits
