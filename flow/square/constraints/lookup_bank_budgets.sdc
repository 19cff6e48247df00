# channel budgets of the square
# The dispatch bus and the queue credits cross the 10 um channel between the search_reorder
# strip and the bank, and the top's dispatch flop stands in that channel, at most one 80 um
# segment from the bank pin. The result bus, the landing credits, the node bus and the reset keep
# the 2:1 block's budgets of three segments in and two out: the result bus runs 211 um from the
# bank's north edge down to the strip, and the register decoder and the reset flop have no fixed
# place. Segments, stages, derate and clock offset as in the 2:1 block's derivation.
#   input max   (63 + 71) x 1.05 + 30 = 171, so 175
#   output max  (12 + 71) x 1.05 + 37 (setup at SS) + 30 = 154, so 155
set_input_delay {*}$core -max 175 $dispatch
set_output_delay {*}$core -max 155 $queue_credits
