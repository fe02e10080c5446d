ctp_top at D = 4, placement after the counter clear was moved behind the adder
==============================================================================

The same floorplan as ctp_top-d4-place, with partition views written afresh
from the placed partition, on the RTL of a050211.

The worst path of ctp_top-d4-place-staging ran from the register-clock phase
flag through the counters' clear into the carry chain of all ten 32-bit
counters. The clear gated the counter's old value, so the phase flag reached
320 adder inputs and the timing repair strung a chain of small buffers along
it. The clear now selects between the increment and the sum after the adder.
The function is the same (a cleared counter takes the increment of that cycle),
and the phase flag drives only the final multiplexer of each bit.

The flow's repair report::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0*| ... |   -2.429 |      -27.8 |     -117.7 |    159 | u_register_file.u_read_data.q[28]/D
   final| ... |    0.010 |       -3.4 |        0.0 |      0 | u_event_builder.fetch_quadrant[0]/D
    [INFO RSZ-0032] Inserted 89 hold buffers.

and the two worst paths after detailed placement::

    u_trigger_queue.read_pointer[1] -> u_event_builder.u_output.q[4]   -0.01 ns (core_clk)
    axi_araddr[2] -> u_register_file.u_read_data.q[28]                 +0.03 ns (reg_clk)

.. list-table::
   :header-rows: 1

   * - figure
     - before (acb32e0)
     - after
   * - setup WNS (slow)
     - -0.82 ns
     - -0.01 ns
   * - setup TNS (slow)
     - -4.82 ns
     - -0.01 ns
   * - hold WNS (fast)
     - +0.005 ns
     - +0.003 ns
   * - placed standard cells
     - 23,233
     - 22,641
   * - standard-cell area
     - 473,252 um2
     - 464,466 um2

The top now meets the placement target of -0.375 ns. Slack is with ideal
clocks and placement parasitics; the partitions are timed through views taken
before their clock tree, so figures across the boundary are estimates. The band
congestion (R8) was not measured again in this run.
