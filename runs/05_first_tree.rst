================
First clock tree
================

Run 5 (commit f90ac28) took run 4's placement through ``make cts`` to check the constraints after
the tree: the SDC is read again with ``::clock_tree_built`` set, so the port delays follow the mean
clock arrival through a reference pin, and the post-tree repair then works on setup and hold.

::

    [INFO CTS-0010]  Clock net "clk" has 7141 sinks.
    [INFO CTS-0018]     Created 2466 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 22.
    [INFO CTS-0901]  Latency 1487.2 - 2330.0 ps, skew 842.8 ps, largest slew at a register 94.7 ps
    set_input_delay 3.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_slc_h.direct_q[6]$_DFF_P_/CLK}] [get_ports {cfx_ready}]

.. list-table::
   :header-rows: 1

   * - step
     - worst setup slack (ns)
     - worst hold slack (ns)
   * - after the tree, before repair
     - -1.287 (clock gate enable of ``u_smp_v``)
     - -0.015 (``tap_vh`` port B data)
   * - after repair
     - +0.120
     - +0.100, with 341 hold buffers

The tree's skew of 843 ps is large. The tree builder spends skew on setup unless it is bounded, and
22 levels come from the fan-out limit of 8 on every clock net of this kit. Skew, latency and the
registers on port paths are for sign-off's clocks check, which this stage does not run. The next
stage should bound the skew and look at the clock gates' enables first.
