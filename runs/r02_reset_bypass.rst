Reset bypass in the top's first placement
=========================================

The first placement of the top with its final constraints missed setup by 86.9 ps (TNS -561.5 ps).
Every failing path started at ``rst_core_n`` and was bounded by the 1 ns maximum delay of an
asynchronous input::

    Startpoint: rst_core_n (input port)
    Endpoint: u_result_output0.result_valid$_DFFE_PP_
      ...  _06512_/Y (OA222x2_ASAP7_75t_L)
    1063.9   data arrival time
    -86.9    slack (VIOLATED)

Cause: each reset synchronizer ended in a multiplexer that passed the raw reset pin in test mode.
Synthesis merged that multiplexer into the gates behind it, so the raw pin reached functional flops
in function mode too, through a long buffered net across the die. The crossing analysis of sign-off
flagged the same structure as a raw reset reaching functional logic.

Fix: the bypass was removed. The plain flops behind each synchronizer stand on the scan chains, so
the tester controls the synchronous resets through them. The pin now reaches only the synchronizers'
asynchronous clears.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top setup slack at placement
     - -86.9 ps
     - +132.7 ps
   * - Top setup TNS at placement
     - -561.5 ps
     - 0
