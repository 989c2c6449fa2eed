======================
XPIC integration notes
======================

``xpic`` goes into the chip as one hard block on an L-shaped outline, with six
SRAMs inside it, two clocks and a supply grid that ends on TopMetal1. These
notes tell the chip team what each hand-off view holds, how the block sits and
how it is timed from outside. The function, the ports and the register ring
are given in the XPIC receiver block specification and the XPIC interface
specification, and are not repeated here.

Every figure below comes from one ``make views`` run on the routed database of
commit 026f465 (the GDS's SHA-256 starts with ``72653c76``). The power figures
come from the sign-off power runs on the same routed DEF, which that run read.

Views
=====

``make views`` writes the views to ``build/xpic/views`` from the routed
database, after ``make gds`` and ``make power-ratios``. It takes about 28 s and
never rebuilds the layout while the stages' stamps are current.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - file
     - size
     - content and origin
   * - ``xpic.gds``
     - 58.7 MB
     - the layout with the six SRAMs' layouts merged in, copied from the flow
   * - ``xpic.lef``
     - 84 kB
     - the abstract: outline, pins as placed with their antenna areas,
       obstructions over the L only (see below)
   * - ``xpic_slow_1p08V_125C.lib``, ``xpic_typ_1p20V_25C.lib``,
       ``xpic_fast_1p32V_m40C.lib``
     - 0.5 MB each
     - timing models, one for each sign-off corner
   * - ``xpic.v``
     - 6.1 MB
     - the routed netlist
   * - ``xpic.spef``
     - 71 MB
     - parasitics of the routed nets at the nominal corner
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``
     - 5 kB, 4 kB
     - the project's constraints of modes ``func`` and ``shift``, as they are
   * - ``power_full.txt``, ``power_idle.txt``, ``power_copolar.txt``
     - 3 kB each
     - power at full load, idle and co-polar-only, by unit
   * - ``manifest.txt``
     -
     - size and SHA-256 of every view, and the layers of the GDS

Each timing model was written in a session of its own, with only that
corner's libraries loaded: the standard cells of the corner and the SRAM's
view of the same corner (at the fast corner the SRAM's view is the one
characterized at -55 C, the only fast one the kit has). A session with several
corners loaded would give the fast model the slow corner's clock-to-output
times, and hold misses at the chip level would then go unseen. The sessions
read the functional constraints as sign-off reads them, with ``scan_en`` and
``test_mode`` held low, from a copy without the ``set_driving_cell`` line,
because a timing model would otherwise count the driver of the clock port into
every arc. In our run the models came out the same with and without that line,
so the tool used leaves the driver out anyway.

The kit has one calibrated set of extraction rules, with a single model, so
there is one SPEF and it is the nominal corner. The kit also ships minimum,
nominal and maximum rules generated with open tools, which its own flow set-up
leaves switched off. On this layout they gave 1,068, 1,207 and 1,346 pF of wire
capacitance against 464 pF from the calibrated rules, so we did not use them.
All three timing models are therefore built on nominal wires. Sign-off times
the slow corner with maximum and the fast corner with minimum wires, 12% above
and below nominal capacitance, so the wire part of each arc is short of sign-off's by up to that
much at the slow corner and long by as much at the fast one. Chip-level hold
checks on the fast model should leave margin for it.

Placing the block
=================

The die is a rectangle of 2196.48 by 1466.64 um whose south-west quarter,
1098.24 by 733.32 um, is the notch that the chip fills with the timing-recovery
block. The block itself is the L around it, 2,416,084 um2. The LEF gives the
rectangle as its size and the L on the OVERLAP layer, so the chip's placer
sees the notch as free.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span of pin centres (um)
     - ports
   * - east
     - 65
     - Metal3
     - y 1114.68 to 1275.96
     - ``dec_*``
   * - north
     - 35
     - Metal4
     - x 1979.52 to 2065.44
     - ``cfx_*``
   * - notch, east edge (x = 1098.24)
     - 23
     - Metal3
     - y 342.72 to 728.28
     - ``clk``, ``rst_n`` at the inner corner, ``smp_valid``, ``smp_v_*``
   * - notch, north edge (y = 733.32)
     - 20
     - Metal4
     - x 890.40 to 938.40
     - ``smp_h_*``
   * - south, under the leg
     - 23
     - Metal4
     - x 1257.12 to 1312.32
     - ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Pins are 0.2 by 1.0 um and stand 2.52 um apart on Metal3, and 2.4 or 2.88 um
apart on Metal4. Those on the east and north
edges touch the outline. Those on the notch's edges and the south edge stand
0.3 um inside it, where the flow keeps them clear of its routing obstructions
in the notch, so the chip's wire must reach 0.3 um into the block.

Signals are routed on Metal2 to Metal5, and Metal1 holds the cells and their
rails. TopMetal1 holds only the supply straps, and nothing of the block is on
TopMetal2, which is free for the chip over the whole L. The LEF obstructs
Metal1 to Metal5 and TopMetal1 over the L and nowhere else. Around every pin it
leaves one routing pitch of its layer free (0.42 um on Metal3, 0.48 um on
Metal4, 2.28 um on TopMetal1), which also opens the 0.3 um gap in front of the
inset pins. The abstract as the tool writes it obstructs those six layers over
the whole bounding box, notch included, and the views target redraws the
obstructions before it reads the LEF back. That check compares the pins with
the netlist's ports and found all 166 ports as pins of the same direction, each
on its edge's layer with its way in unobstructed, and VDD and VSS on TopMetal1
only.

Supply pins
-----------

The supply pins are the block's TopMetal1 straps: 29 for ``VDD`` and 29 for
``VSS``, 2.2 um wide and upright, alternating every 37.8 um, so each net repeats
every 75.6 um. In the leg they run from y = 11.12 to 1455.52 um, and in the
arm from y = 734.96 um up. The chip joins them from TopMetal2, which runs
level, with a TopVia2 wherever one of its straps crosses a strap of the same
net (in OpenROAD, a macro grid with ``add_pdn_connect`` between TopMetal1 and
TopMetal2).

As an example, at full load the block draws 84.33 mW at the typical corner, or
about 70 mA a net at 1.2 V. The technology LEF gives TopVia2 a current density
of 10 mA per um2, which makes about 8 mA for one 0.9 um cut, so each net needs
at least nine cuts. One TopMetal2 strap of each net across the arm already
crosses all 29 straps of its net.

Timing
======

The clock ports are ``clk`` (7.5 ns in ``func``) and ``ring_clk`` (50 ns,
asynchronous). Both trees are inside the block, and the models give their
insertion delay as clock tree paths. The table gives the earliest and the
latest register, at a clock slew of 0.1 ns, with the constraints' 5% derates.

.. list-table::
   :header-rows: 1

   * -
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay (ns)
     - 1.28 to 1.92
     - 0.83 to 1.24
     - 0.57 to 0.84
   * - ``ring_clk`` insertion delay (ns)
     - 0.71 to 0.74
     - 0.46 to 0.48
     - 0.32 to 0.33
   * - ``clk`` least period (ns)
     - 6.68
     - 4.29
     - 2.91
   * - ``ring_clk`` least period (ns)
     - 3.71
     - 2.39
     - 1.62
   * - worst setup and hold slack inside (ns)
     - +0.819, +0.212
     - +2.106, +0.145
     - +2.638, +0.085

The least period counts the constraints' setup uncertainty of 0.225 ns. The
setup and hold arcs of the ports do not, and the chip adds its own. The
slacks are those of the sessions that wrote the models, with nominal wires.

The port arcs below are taken at a clock and data slew of 0.1 ns with no load on
the outputs, the worst of each group. Setup and hold count from the edge at
the clock port. The inputs on ``clk`` reach their first registers over a short
path while the clock has its whole tree to go, so they need a hold time of most
of the insertion delay and a setup time near zero or below it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - slow
     - typical
     - fast
   * - ``smp_valid``, ``smp_h_*``, ``smp_v_*`` (setup, hold)
     - ``clk``
     - 0.10, 1.32
     - 0.05, 0.85
     - 0.00, 0.58
   * - ``cfx_ready``
     - ``clk``
     - 0.15, 1.26
     - 0.08, 0.80
     - 0.02, 0.55
   * - ``ring_in``, ``ring_frame``
     - ``ring_clk``
     - 2.66, 0.09
     - 1.65, 0.07
     - 1.05, 0.05
   * - ``scan_in[0]`` to ``scan_in[6]``
     - ``clk``
     - -0.53, 1.34
     - -0.34, 0.84
     - -0.23, 0.57
   * - ``scan_in[7]``
     - ``ring_clk``
     - -0.01, 0.22
     - -0.01, 0.14
     - -0.02, 0.11
   * - ``dec_*`` (clock to output, latest, earliest)
     - ``clk``
     - 2.85, 2.36
     - 1.81, 1.50
     - 1.22, 1.01
   * - ``cfx_valid``, ``cfx_last``, ``cfx_data``
     - ``clk``
     - 2.55, 2.33
     - 1.62, 1.48
     - 1.09, 1.01
   * - ``ring_out``
     - ``ring_clk``
     - 1.74, 1.67
     - 1.11, 1.05
     - 0.74, 0.71
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 3.38, 2.57
     - 2.14, 1.64
     - 1.43, 1.11
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.85, 1.77
     - 1.18, 1.11
     - 0.79, 0.75

The resets carry only a setup arc, -0.83 ns for ``rst_n`` and +0.01 ns for
``ring_rst_n`` at the slow corner. ``scan_en`` and ``test_mode`` carry none,
since the functional mode holds them low.

Port budgets
------------

The budgets of constraints/ count from the mean clock arrival at the block's
registers, so they hold for a chip whose tree brings its own registers in
line with ours, that is about the insertion delay above after the clock port.
Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output to
see 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block in ``func``, at most (ns)
   * - ``smp_valid``, ``smp_h_*``, ``smp_v_*`` (in)
     - ``clk``
     - 2.7
   * - ``cfx_ready`` (in)
     - ``clk``
     - 3.4
   * - ``dec_*`` (out)
     - ``clk``
     - 3.75
   * - ``cfx_valid``, ``cfx_last``, ``cfx_data`` (out)
     - ``clk``
     - 3.4
   * - ``ring_in``, ``ring_frame`` (in), ``ring_out`` (out)
     - ``ring_clk``
     - 20.0 of the 50 ns period
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, ``ring_clk`` (chain 7)
     - half the period
   * - ``rst_n``, ``ring_rst_n`` (in)
     - ``clk``, ``ring_clk``
     - half the period, and no further than one period of their clock into
       the block, without a hold check

Every minimum delay is 0. In ``shift`` both clocks run at 40 ns, and every
port has half of that.

What the models leave out
-------------------------

- The paths inside the block, which are signed off there, and the bounds on the
  crossings between ``clk`` and ``ring_clk``. The tool warns that it leaves out
  exceptions with ``-through`` or ``-to``, and ours all end inside the block.
- The one-period bound on the resets, which the SDC sets with
  ``set_max_delay -ignore_clock_latency``.
- Mode ``shift``. Scan timing at the chip level needs the netlist, the SPEF and
  ``xpic_shift.sdc``.
- Clock uncertainty on the port arcs, the wires' corner spread (see above),
  crosstalk and power. The SDC's derates are in.

Note that both SDC files run ``source /opt/signoff/sdc.tcl``, the sign-off
command's procedures, for ``at_mean_arrival``. The chip's flow has to provide
that procedure or replace it.

Resets, ring and test
=====================

The two resets are asserted asynchronously and released inside the block
through synchronizers of their own clock, and with ``test_mode`` high a tester
drives them straight from the pins. The register ring is one node of a daisy
chain on ``ring_clk``: ``ring_in`` and ``ring_frame`` come from the previous
node and ``ring_out`` goes to the next. How frames shift and execute, the gap
between frames, and what each reset does to a pending access are given in the
XPIC interface specification (sections "Register ring" and "Node timing") and
in the XPIC receiver block specification (section "Initialization and
resets").

Scan has eight chains, stitched by location after global placement. Chains 0
to 6 run on ``clk`` and chain 7 on ``ring_clk``, so no chain mixes the clocks.
``scan_en`` selects shift for all of them, and the shift mode's constraints
hold ``test_mode`` high as well. Counted by ``scripts/scan_chains.py`` on the
views' netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0, 2, 4
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 957 each
   * - 1, 3, 5, 6
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 956 each
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - 91

No flop is left off a chain.

Power
=====

The reports come from the sign-off power runs at the typical corner in mode
``func``, with the activity of three testbench runs. Flat synthesis keeps unit
names on registers only, so most of the logic between them is counted as
unnamed logic.

.. list-table::
   :header-rows: 1

   * -
     - full load
     - idle
     - co-polar-only
   * - total (mW)
     - 84.33
     - 5.19
     - 52.02
   * - SRAMs (mW)
     - 32.23
     - 0.00
     - 16.55
   * - standard cells (mW)
     - 52.10
     - 5.19
     - 35.47
   * - largest shares of the cells
     - unnamed logic 11.88, clock tree 9.35, ``u_fbm`` 9.04
     - clock tree 3.99
     - unnamed logic 7.65, ``u_fbm`` 7.48, clock tree 7.30

What the GDS and the netlist leave out
======================================

The GDS has no metal fill and no fill of Activ or GatPoly (no shape of
datatype 22 on any layer), and no fill-exclusion marks, so the chip's fill run
covers the block's area too. It holds the standard-cell fillers, the single
antenna diode and the six SRAMs, and pin shapes and labels on Metal1 to
Metal4 and TopMetal1. The netlist leaves out the fillers and the antenna
diode, which have no logic, and has no supply ports, so a chip LVS has to
allow for the diode of the layout.
