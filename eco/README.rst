===========
ECO patches
===========

Release 1.2 adds the error monitor to release 1.1 as a functional ECO. The
released sources stay as they are, and these patches hold every change to
them. ``make eco-src`` copies rtl/, tb/, model/, tests/cases/ and design.json
to ``build/eco/src``, applies the patches there in name order with
``patch -p1``, and writes ``build/eco/design.json`` and ``build/eco/files.f``
with every path into the copy.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``cases.patch``
     - the vector sets that the patched generator writes: monitor reads in
       workload, idle, copolar and training, the default of ``MONITOR`` in
       ring, and the new run ``monitor``
   * - ``model.patch``
     - the monitor in the reference model, and the generator's reads,
       writes and window-edge run
   * - ``rtl.patch``
     - ``xpic_mon`` (new), its instance and the decode of 0x06 to 0x08 in
       ``xpic_regs``, the file lists
   * - ``tb.patch``
     - the vector folder from the define ``XPIC_CASES``, larger vector
       arrays, a watchdog from the run's own length, check kind 5 and the
       run ``monitor``

The generated vector sets in ``cases.patch`` come from ``python3
model/gen_cases.py`` in the patched copy. To write the patch again, apply the
other three to a copy, run the generator there and take the difference of
tests/cases.
