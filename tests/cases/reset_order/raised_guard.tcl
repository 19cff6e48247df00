# a guard beyond any window that the routed tops can have (the fabric cycle)
set reset_order_guard 2000
