place-1: trial placement of the first netlist
=============================================

The netlist of synth-1 was placed with the committed scripts on a 3.1 mm die
with a 2.4 mm core, given on the command line. Floorplan took 27 s and
placement 662 s on four threads (global placement 8:16, resizing 0:55,
detailed 1:45). Placed cells reached 59.6% of the core.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS
     - TNS
     - Worst path
   * - CLK_CORE
     - -4.560 ns
     - -3,414.6 ns, 2,152 endpoints
     - ``u_chan_seq.state[1]`` to ``u_step_math.mul_b_q[3]``, 55 cells
   * - CLK_HOST
     - +2.692 ns
     - 0
     - ``host_data[15]`` to ``u_host_port.bad_packet``

The worst CLK_CORE paths start at the sequencer's state register, decode the
step, and select the multiplier's operands from registers spread over the
channels. Half of the path is a chain of buffers that placement put on the
long select nets. ``signoff run --early`` on this database passed lock, sdc,
constrained and exceptions.
