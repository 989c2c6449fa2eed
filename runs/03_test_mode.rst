============================================
Placement with test_mode free, then held low
============================================

The first placed runs left ``test_mode`` and ``scan_en`` free in the flow, so that shift paths would
be timed and get their hold repair with the functional ones. The worst paths at placement (run 3)
were all of one kind:

::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_cfx.cfx_valid$_DFFE_PP0P_ (recovery check against rising-edge clock clk)
    Path Group: asynchronous
                            3.750    3.750 v input external delay
    ...   test_mode -> input buffer -> 9 slew buffers -> reset bypass mux -> 17 buffers
                                     -0.365   slack (VIOLATED)

``test_mode`` selects the reset bypass of the synchronizers. With it free, the flow timed the pin's
reset through the whole reset tree against the 7.5 ns core clock, starting at half the period. That
path exists only in test mode, where the period is 40 ns, and sign-off holds ``test_mode`` low in
the functional mode anyway. Repair would have spent buffers on it for nothing, and it hid the real
worst paths.

Fix: the functional constraints hold ``test_mode`` low in the flow too (commit ecb511a). Only
``scan_en`` stays free, since its shift paths are the ones that need hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ns)
     - TNS (ns)
     - worst path
   * - 3, test_mode free
     - -0.365
     - -11.794
     - ``test_mode`` to the exporter's recovery checks
   * - 4, test_mode held low
     - +0.381
     - 0.000
     - ``hist_v`` read data into its output register, ``u_hist_v.sample``

Both runs use the RTL of commit b13ed83, which run 4's commit carries unchanged.
