======================
XPIC integration notes
======================

``xpic`` goes into the chip as one hard block on an L-shaped outline, with six
SRAMs inside it, two clocks and a supply grid that ends on TopMetal1. These
notes tell the chip team what each hand-off view holds, how the block sits and
how it is timed from outside. The function, the ports and the register ring
are given in the XPIC receiver block specification and the XPIC interface
specification, and are not repeated here.

Every figure below is that of release 2.0.1's layout, which is run 29's, built
by the flow at commit 4603d12. Run 31, the release run at commit 9db9350,
rebuilt it byte for byte. The views and the timing tables come from ``make
views`` on run 29's routed database and filled GDS (the GDS's SHA-256 starts
with ``39919864``). The timing figures of the block come from the sign-off
timing run of run 29's layout, the power figures from the sign-off power runs
on the same routed DEF, and so does the fill's effect on timing. The IR drop
comes from run 31's sign-off, and the fill counts and densities from run 23's
layout, and each of these figures names its run. The ``scan_en`` window and
the density windows that straddle the notch were not worked out again on later
layouts, and their figures name the earlier runs they come from.

Release 2.0.1
=============

In release 2.0.1 the feedback-matrix estimator subtracts its rounded step from
each tap, with saturation, where release 2.0 added it (XPIC receiver block
specification, section "Arithmetic"). Ports, registers and the register ring
are unchanged. The block was built afresh by release 2.0's flow with two new
steps for the gated branches of the ``clk`` tree. After the tree is built, each
clock gate more than 30 ps off the mean is moved to a tree net that brings it
nearer, and after routing the gates of branches that come too early on
extracted wires get a buffer in front.

For the chip the block sits as before. The LEF has release 2.0's size,
obstructions and pins, on the same layers and edges, with the same rectangles,
directions and order. Only the antenna figures changed with the new routing,
on 160 of the 166 signal pins. The ``cfx_*`` outputs now carry at most 26 um2
of Metal4 and Metal5 (release 2.0: 447 um2), but ``scan_in[5]`` rose to
221 um2 (release 2.0: 188 um2), so the chip's antenna check must read the new
LEF.

Against release 2.0's timing models, the largest moves at the slow corner
follow placement. The exporter's output registers now stand at x = 1833 to
2095 um, beside their pins on the north edge, where release 2.0 had them 1.6
to 2.0 mm away. The clock-to-output of ``cfx_valid``, ``cfx_last`` and
``cfx_data`` fell from 3.38 to 2.33 ns (latest) and from 2.25 to 1.83 ns
(earliest). ``cfx_ready``'s pin capacitance fell from 0.19 to 0.01 pF, so its
setup fell from 0.85 to 0.44 ns and its hold rose from 0.53 to 0.84 ns. The
latest clock-to-output of ``dec_*`` rose from 2.09 to 2.75 ns, on
``dec_h_soft_i[4]``, whose register stands 0.81 mm west of its pin and drives
most of that wire through one ``sg13g2_buf_1``.

On ``ring_clk`` the tree has two more levels, and the longest path into the
ring's shift segment has 10 stages instead of 14. The setup of ``ring_frame``
fell from 3.49 to 2.43 ns and the least period from 4.44 to 3.12 ns. The
clock-to-output of ``ring_out`` rose from 1.62 to 1.92 ns and that of
``scan_out[7]`` from 1.57 to 2.39 ns, as chain 7 now ends at
``u_ring.cmd_wdata[8]``, 0.93 mm from its pin. The sample inputs' hold fell
from 1.03 to 0.86 ns, since every sample input but ``smp_valid`` now passes a
hold delay cell. ``rst_n``'s setup rose from -0.86 to -0.70 ns and
``ring_rst_n``'s from -0.01 to 0.34 ns, with one and three more buffers before
their synchronizers. Every other figure of the tables below moved by 0.14 ns
or less. The block still meets the port budgets below, and sign-off's slack
check of run 29's layout passes. At the slow corner the ``cfx_*`` outputs keep
2.72 ns of slack against their budget (release 2.0: 1.48 ns) and the ``dec_*``
outputs 1.89 ns (release 2.0: 2.66 ns).

Views
=====

``make views`` writes the views to ``build/xpic/views`` from the routed
database, after ``make fill`` and ``make power-ratios``. It takes about 40 s
and never rebuilds the layout while the stages' stamps are current.
``make release-views`` copies every view except the GDS, the netlist and the
SPEF into views/ of the repository. Those committed copies are what the chip
team reads, and sign-off's ``[[rebuilt]]`` entries hold each of them to the one
just built, so a change of the layout can't leave a stale copy there.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - file
     - size
     - content and origin
   * - ``xpic.gds``
     - 80.6 MB
     - the filled layout, with the six SRAMs' layouts merged in, copied from
       the fill stage
   * - ``xpic.lef``
     - 85 kB
     - the abstract: outline, pins as placed with their antenna areas,
       obstructions over the L only (see below)
   * - ``xpic_slow_1p08V_125C.lib``, ``xpic_typ_1p20V_25C.lib``,
       ``xpic_fast_1p32V_m40C.lib``
     - 0.5 MB each
     - timing models, one for each sign-off corner
   * - ``xpic.v``
     - 6.2 MB
     - the routed netlist
   * - ``xpic.spef``
     - 74.5 MB
     - parasitics of the routed nets at the nominal corner
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``
     - 5 kB each
     - the project's constraints of modes ``func`` and ``shift``, as they are
   * - ``power_full.txt``, ``power_idle.txt``, ``power_copolar.txt``
     - 3 kB each
     - power at full load, idle and co-polar-only, by unit
   * - ``xpic.stil``
     - 348 kB
     - the STIL scan view: the eight chains in shift order with their ports,
       clocks and cells, the shift timing at 40 ns and the test-mode settings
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
leaves switched off. On run 15's layout they gave 1,068, 1,207 and 1,346 pF of
wire capacitance against 464 pF from the calibrated rules, so we did not use
them. All three timing models are therefore built on nominal wires. Sign-off
times the slow corner with maximum and the fast corner with minimum wires, 12%
above and below nominal capacitance, so the wire part of each arc is short of
sign-off's by up to that much at the slow corner and long by as much at the
fast one. Chip-level hold checks on the fast model should leave margin for it.
Neither the SPEF nor the models count the metal fill (see "Fill and density").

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
     - y 342.72 to 723.66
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
apart on Metal4. Every pin is 1 um deep with its outer edge on the outline, on
the notch's edges as on the others, so the chip's wire meets it at the
outline. ``clk`` and ``rst_n`` stand 7.14 um apart in the two gcell rows below
the corner's gcell, with their centres 9.66 um and 16.80 um below the notch's
inner corner (y = 723.66 and 716.52 um).

Inside the block, the notch is a hard placement blockage with routing
obstructions on Metal1 to Metal5 and TopMetal1. The obstructions on Metal3 and
Metal4 end one minimum spacing (0.21 um) short of the notch's east and north
edges, where the pins on those layers stand, so each pin is a spacing clear of
them. While the cells are placed, a keep-out holds them from 60 um west to
160 um east of the inner corner and from 240 um below it to 40 um above
(x 1038.24 to 1258.24 um, y 493.32 to 773.32 um). It spreads the ends of the
wires that turn there between the arm and the leg. The keep-out is lifted
after detailed placement, so the clock tree, whose trunk starts at the corner,
sees no blockage there. It asks nothing of the chip.

Signals are routed on Metal2 to Metal5, and Metal1 holds the cells and their
rails. TopMetal1 holds only the supply straps and fill, and nothing of the
block is on TopMetal2, which is free for the chip over the whole L. The LEF
obstructs Metal1 to Metal5 and TopMetal1 over the L and nowhere else. Around
every pin it leaves one routing pitch of its layer free (0.42 um on Metal3,
0.48 um on Metal4, 2.28 um on TopMetal1). The abstract as the tool writes it
obstructs those six layers over the whole bounding box, notch included, and the
views target redraws the obstructions before it reads the LEF back. That check
compares the pins with the netlist's ports and found all 166 ports as pins of
the same direction on the outline, each on its edge's layer with its way in
unobstructed, and VDD and VSS on TopMetal1 only.

Supply pins
-----------

The supply pins are the block's TopMetal1 straps: 29 for ``VDD`` and 29 for
``VSS``, 2.2 um wide and upright, alternating every 37.8 um, so each net repeats
every 75.6 um. In the leg they run from about y = 11 um to 1455.5 um, and in
the arm from y = 734.96 um up. The chip joins them from TopMetal2, which runs
level, with a TopVia2 wherever one of its straps crosses a strap of the same
net (in OpenROAD, a macro grid with ``add_pdn_connect`` between TopMetal1 and
TopMetal2).

Sign-off's static IR drop feeds the grid only where the chip's straps are
assumed to cross the block's. The assumed TopMetal2 straps run level every
200 um from y = 100 um, with a via on every TopMetal1 strap of their own net
that they cross, which gives 147 feed points for ``VDD`` and 143 for ``VSS``
(signoff/xpic_supply.toml, written by scripts/supply_sources.py from the routed
DEF). In run 31's sign-off this gave a worst drop of 0.11% at full load
(1.27 mV on ``VDD`` and 1.26 mV on ``VSS``), against the
specification's 3% a rail. The block's figure holds only if the chip brings
TopMetal2 straps of each net at a pitch of 200 um or closer, with at least one
TopVia2 at every crossing.

As an example, at full load the block draws 83.53 mW at the typical corner, or
about 70 mA a net at 1.2 V, which is about 0.5 mA at each feed point. The
technology LEF gives TopVia2 a current density of 10 mA per um2, which makes
about 8 mA for one 0.9 um cut. One cut at each crossing therefore has ample
room, and the drop is set by how far apart the feed points are, not by the
vias.

Timing
======

The clock ports are ``clk`` (7.5 ns in ``func``) and ``ring_clk`` (50 ns,
asynchronous). Both trees are inside the block, and the models give their
insertion delay as clock tree paths. The tables are printed by ``make
model-arcs`` from the timing models of run 29's layout (release 2.0.1) and the
logs of the sessions that wrote them. The first gives the models' clock tree
paths, the shortest and the longest, at a clock slew of 0.1 ns. They carry no
derates; the constraints' 5% derates are in the setup and hold arcs, least
periods and slacks.

.. list-table::
   :header-rows: 1

   * -
     - slow
     - typical
     - fast
   * - ``clk`` insertion delay (ns)
     - 0.86 to 1.44
     - 0.56 to 0.94
     - 0.39 to 0.65
   * - ``ring_clk`` insertion delay (ns)
     - 0.71 to 0.76
     - 0.46 to 0.50
     - 0.32 to 0.34
   * - ``clk`` least period (ns)
     - 6.83
     - 4.39
     - 2.98
   * - ``ring_clk`` least period (ns)
     - 3.12
     - 2.05
     - 1.44
   * - worst setup and hold slack inside (ns)
     - +0.673, +0.197
     - +2.259, +0.127
     - +2.704, +0.073

The ``clk`` tree runs from the pin to three trunk buffers at the notch's inner
corner and on to a tap in each region (floorplan document, Clocking and scan).
Its registers see the clock 1.42 to 1.62 ns after the port at the slow corner
on sign-off's parasitics, without derates, and 1.70 ns at the latest with them,
through 9 to 13 levels with a skew of 0.196 ns. At the fast corner they see it
0.59 to 0.72 ns after the port, and 0.76 ns at the latest with derates. Release
2.0 gave 1.39 to 1.57 ns at the slow corner, release 1.1 1.50 to 1.69 ns and
release 1.0 2.31 to 2.82 ns (runs/clock_run29.txt, runs/clock_run24.txt,
runs/clock_run19.txt, runs/clock_run17.txt). The SRAM clock pins see the clock
1.01 to 1.20 ns after the port at the slow corner, 0.329 to 0.505 ns ahead of
the registers that take their read data. The models' paths are shorter,
because they take nominal wires and their own set of clock pins. The chip's
tree must bring its own registers in line with the registers' figures.

The least period counts the constraints' setup uncertainty of 0.225 ns. The
setup and hold arcs of the ports do not, and the chip adds its own. The model
times the least period with each input pin in turn at its slowest edge (the
pin's max_transition, about 2.5 ns), the clock pin and the data inputs alike,
while the session that writes the model gives the ports sharp edges. A slow
clock edge slows the first clock buffers, which CRPR takes back where launch
and capture share a trunk buffer but not where their trees part at the port. A
slow data input slows a register path where the two meet at a shared gate, and
CRPR takes nothing back there. On ``ring_clk`` the slow edge of ``ring_frame``
sets the least period, since it meets the path from ``u_ring.armed`` at a
shared nand2. The sessions log their own figure, the figure at the slowest
clock edge and the worst figure at the slowest edge of any one data input. So
the least period is never below the session's own figure and at most the
larger of the two slow figures, and ``make model-arcs`` holds it to both bounds
within 1 ps. At the slow corner the session gives 3.116 ns for ``ring_clk``,
3.117 ns at the slow clock edge and 3.119 ns at the slow edge of
``ring_frame``, and the model gives 3.119 ns.
At the fast corner the session gives 2.965 ns for ``clk``, 2.984 ns at a clock
slew of 2.505 ns and 2.965 ns at an input slew of 2.507 ns (on
``cfx_ready``), and the model gives 2.984 ns. The slacks are those of the
sessions that wrote the models, with nominal wires. Sign-off's own worst
slacks, on its wire spread, are +0.639 ns (setup, slow) and +0.077 ns (hold,
fast) on run 29's layout.

The port arcs below are taken at a clock and data slew of 0.1 ns, with each
output at its own pin capacitance, the worst of each group. Setup and hold
count from the edge at the clock port. The inputs on ``clk`` reach their first
registers over a short path while the clock has its whole tree to go, so they
need a hold time of most of the insertion delay and a setup time near zero.
The sample inputs need 0.86 ns of hold at the slow corner, against 1.03 ns in
release 2.0, 0.93 ns in release 1.1 and 1.76 ns in release 1.0 with its deeper
tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - slow
     - typical
     - fast
   * - ``smp_valid``, ``smp_h_*``, ``smp_v_*`` (setup, hold)
     - ``clk``
     - 0.00, 0.86
     - -0.02, 0.56
     - -0.05, 0.39
   * - ``cfx_ready``
     - ``clk``
     - 0.44, 0.84
     - 0.26, 0.54
     - 0.13, 0.39
   * - ``ring_in``, ``ring_frame``
     - ``ring_clk``
     - 2.43, -0.08
     - 1.52, -0.04
     - 1.01, -0.01
   * - ``scan_in[0]`` to ``scan_in[6]``
     - ``clk``
     - -0.19, 0.99
     - -0.14, 0.63
     - -0.11, 0.43
   * - ``scan_in[7]``
     - ``ring_clk``
     - 0.04, 0.19
     - 0.02, 0.13
     - -0.01, 0.10
   * - ``dec_*`` (clock to output, latest, earliest)
     - ``clk``
     - 2.75, 1.93
     - 1.75, 1.25
     - 1.17, 0.85
   * - ``cfx_valid``, ``cfx_last``, ``cfx_data``
     - ``clk``
     - 2.33, 1.83
     - 1.49, 1.18
     - 1.01, 0.81
   * - ``ring_out``
     - ``ring_clk``
     - 1.92, 1.83
     - 1.23, 1.15
     - 0.82, 0.78
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 3.08, 2.10
     - 1.97, 1.34
     - 1.31, 0.90
   * - ``scan_out[7]``
     - ``ring_clk``
     - 2.39, 2.24
     - 1.52, 1.41
     - 1.01, 0.94

The resets carry only a setup arc, -0.70 ns for ``rst_n`` and 0.34 ns for
``ring_rst_n`` at the slow corner. ``scan_en`` and ``test_mode`` carry none,
since the functional mode holds them low and the models are of that mode.
``scan_en`` is timed in mode ``shift`` instead (see "Scan enable" below).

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

Worst path of each class
------------------------

The path classes (``make path-classes``) split the block's paths by region and
kind and report the worst of each, timed as sign-off times them. On the
sign-off timing run of run 29's layout every mode and corner agrees with
sign-off's worst slack, and no class is under its margin. The worst paths are:

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - class
     - mode, corner
     - worst slack (ns)
     - what limits it
   * - register to register, V column (setup)
     - ``func``, slow
     - +0.638
     - a product of lane HV, ``u_lane_hv.tap[9]`` to
       ``u_lane_hv.product_qi[20]`` in 33 stages, captured 0.22 ns earlier
       in the tree than launched
   * - ``scan_out[3]`` (output)
     - ``func``, typical
     - +2.331
     - ``u_lane_hv.term_i[9]`` to the pin through two buffers, under the
       output delay of half the period that ``func`` sets on the scan outputs
   * - register to register, hub (hold)
     - ``func``, fast and slow
     - +0.077, +0.302
     - a flop feeding the next flop's scan data pin directly, with the
       capture clock 0.11 ns later (fast, ``u_ring.answer_data[9]`` to
       ``u_regs.rsp_data[10]``) and 0.27 ns later (slow,
       ``u_cfx.words[11][13]`` to ``u_fbm.u_lane_h.fetch_word[15]``)
   * - ``cfx_ready`` (hold)
     - ``func``, fast
     - +0.081
     - ``cfx_ready`` through its input buffer and two gates to
       ``u_cfx.cfx_valid``, whose clock comes 0.10 ns after the reference
       register's
   * - ``rst_n`` pin (recovery)
     - ``shift``, slow
     - +12.981
     - ``rst_n`` straight from the pin with ``test_mode`` high, through 20
       stages to ``u_fbm.u_lane_h.feedback_direct_q[20]``, under the 40 ns
       bound
   * - ``scan_en`` (hold, setup)
     - ``shift``, fast and slow
     - +0.139, +15.330
     - ``scan_en`` through a buffer to the second stage of the ring's reset
       synchronizer (hold), and through its buffer tree to
       ``u_hist_v.b_wdata_q[30]`` under the bound between the clocks (setup)

The worst hold in ``shift`` is the functional one, +0.077 ns fast and +0.302 ns
slow. The sample inputs keep a hold slack of +0.116 ns fast and +0.336 ns slow.
SRAM input hold, the one class under its margin on run 15's layout, is
+0.140 ns fast and +0.424 ns slow. The excerpts of every class, with the
largest stages of each path, are in runs/paths_run29.txt (release 2.0's, run
24, in runs/paths_run24.txt).

What the models leave out
-------------------------

- The paths inside the block, which are signed off there, and the bounds on the
  crossings between ``clk`` and ``ring_clk``. The tool warns that it leaves out
  exceptions with ``-through`` or ``-to``, and ours all end inside the block.
- The one-period bound on the resets, which the SDC sets with
  ``set_max_delay -ignore_clock_latency``.
- Mode ``shift``. Scan timing at the chip level needs the netlist, the SPEF and
  ``xpic_shift.sdc``, and the window of ``scan_en`` is given below.
- Clock uncertainty on the port arcs, the wires' corner spread (see above),
  the metal fill, crosstalk and power. The SDC's derates are in.

Note that both SDC files run ``source /opt/signoff/sdc.tcl``, the sign-off
command's procedures, for ``at_mean_arrival``. The chip's flow has to provide
that procedure or replace it.

Resets, ring and test
=====================

The two resets are asserted asynchronously and released inside the block
through synchronizers of their own clock, and with ``test_mode`` high a tester
drives them straight from the pins. The tester must then hold both released
through every shift and change them only while both clocks stand still,
because nothing synchronizes them on that way in. The register ring is one node of a daisy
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
views' netlist, and the same in the scan view:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 5
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 979 each
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk``
     - 978
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - 91

No flop is left off a chain.

Scan enable
-----------

The tester moves ``scan_en`` between shift and capture, so mode ``shift``
times it against both clocks that capture it, ``clk`` and ``ring_clk``, with
an input delay of half the 40 ns period (``xpic_shift.sdc``). Like every port
budget, that delay counts from the clock's arrival at a reference register near
the tree's mean, not from the edge at the clock port.

We turned the slacks into a window at the pins with the sign-off timing run of
run 19's layout, its libraries and parasitics, and the shift SDC, reporting the
worst setup and hold path from ``scan_en`` to the registers and clock gates of
each clock (``report_checks -from [get_ports scan_en]``) in each corner. Times
count from a rising edge at the clock port, and a change is the one that the
SDC's input delay describes, at the input of the assumed ``sg13g2_buf_4``
driver. Let L be the latency of the reference register. With a setup slack s,
``scan_en`` may change up to L + 20 + s after the edge that launches it, that
is 40 - (L + 20 + s) before the next edge. With a hold slack h at the minimum
input delay of 0, it may change h ahead of L, that is L - h after the edge.
For example, at the slow corner on ``clk`` the late L is 1.669 ns and s is
+14.429 ns, so the latest change is 36.10 ns after an edge, 3.90 ns before the
next, and the early L is 1.510 ns and h is +0.558 ns, so the earliest is
0.95 ns after the edge. The window has not been worked out again on run 29's
layout.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - setup, hold slack (ns)
     - earliest change after an edge (ns)
     - latest change before the next edge (ns)
   * - ``clk``
     - slow
     - +14.429, +0.558
     - 0.95
     - 3.90
   * - ``clk``
     - typical
     - +16.530, +0.310
     - 0.66
     - 2.40
   * - ``clk``
     - fast
     - +17.724, +0.169
     - 0.49
     - 1.54
   * - ``ring_clk``
     - slow
     - +16.505, +0.407
     - 0.35
     - 2.66
   * - ``ring_clk``
     - typical
     - +17.731, +0.228
     - 0.25
     - 1.74
   * - ``ring_clk``
     - fast
     - +18.457, +0.122
     - 0.20
     - 1.19

The slow corner sets every bound. Over the three corners, ``scan_en`` may
change from 0.95 ns after a ``clk`` edge to 3.90 ns before the next, and from
0.35 ns after a ``ring_clk`` edge to 2.66 ns before the next. On ``clk`` the
latest change comes 2.16 ns earlier than in release 1.0 (1.74 ns before the
next edge). Its setup path ends at a clock gate (``u_hist_v.u_gate_sample``)
that sees the clock 0.92 ns after the port, 0.75 ns ahead of the reference
register. With both clocks pulsed together, as in the scan view's shift table
(inputs at 0 ns, both clocks rising at 20 ns), the ``clk`` window holds for
both, and the scan view's change 20 ns from either edge is well inside it. The
bounds between the clocks, which keep each flop to its own clock, pass with
14.3 ns or more at the slow corner.

Power
=====

The reports come from the sign-off power runs of run 29's layout at the
typical corner in mode ``func``, with the activity of three testbench runs.
Flat synthesis keeps unit names on registers only, so most of the logic between
them is counted as unnamed logic. The clock tree's share counts the cells that
the tree builder placed and the six trunk and tap buffers of ``clk``. The three
buffers that the route stage put before clock gates count as unnamed logic.

.. list-table::
   :header-rows: 1

   * -
     - full load
     - idle
     - co-polar-only
   * - total (mW)
     - 83.53
     - 4.19
     - 51.72
   * - SRAMs (mW)
     - 32.23
     - 0.00
     - 16.55
   * - standard cells (mW)
     - 51.30
     - 4.19
     - 35.17
   * - largest shares of the cells
     - unnamed logic 11.84, ``u_fbm`` 9.22, clock tree 8.49
     - clock tree 2.97
     - unnamed logic 7.87, ``u_fbm`` 7.82, clock tree 6.36

Fill and density
================

The GDS carries fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (shapes
of datatype 22), written by the fill stage (``make fill``). Activ, GatPoly and
TopMetal1 fill come from the kit's filler script, and Metal1 to Metal5 fill is
cut from the room that the kit's fill rules leave, 0.6 um from drawn metal.
Metal fill stays 1.2 um inside the outline, 1 um off the SRAMs and 1.5 um off
the pins on their layers. There is no fill in the notch and none on TopMetal2,
and the fill stage refuses a GDS that has any. The prBoundary layer holds the
L, so the kit's density deck counts the block's own 2,416,084 um2.

The fill counts come from the fill stage of run 23's layout, and the densities
over the L from ``make fill-densities`` on its filled GDS.

.. list-table::
   :header-rows: 1

   * - layer
     - fill shapes
     - fill area (um2)
     - density over the L
     - kit's limits
   * - Activ
     - 5,649
     - 65,302
     - 36.5%
     - 35 to 55%
   * - GatPoly
     - 5,649
     - 39,543
     - 22.8%
     - 15% at least
   * - Metal1
     - 44,443
     - 431,791
     - 45.2%
     - 35 to 60%
   * - Metal2
     - 56,424
     - 615,330
     - 41.3%
     - 35 to 60%
   * - Metal3
     - 41,706
     - 536,307
     - 41.7%
     - 35 to 60%
   * - Metal4
     - 53,782
     - 753,183
     - 48.1%
     - 35 to 60%
   * - Metal5
     - 40,556
     - 598,188
     - 40.7%
     - 35 to 60%
   * - TopMetal1
     - 10,121
     - 523,408
     - 27.4%
     - 25 to 70%
   * - TopMetal2
     - 0
     - 0
     - 0.0%
     - 25 to 70%

The kit's density rules judge chip area, so they are the chip's and the
block's sign-off leaves them out. Three things follow for the chip.

The block's own density over the L is in the table above. ``make
fill-densities`` also counts each 800 um window over its part of the L, and on
run 23's layout the least and greatest of these are 32.6 to 37.6% of Activ and
32.2 to 57.3% of Metal1 to Metal5. On run 17's release run the kit's density
deck passed every global rule of the block's own layers and every window that
lies wholly inside the L, and gave the same figures over the L as ``make
fill-densities``.

Windows that straddle the notch are judged over their whole area. The deck
counts the part of a window outside prBoundary as empty, so the notch enters
such a window with no material, and the ratio that its marker text gives is
taken over the part inside the L only. No fill of the L can bring these windows
to 25%, since the window from (0, 0) to (800, 800) has only 8.3% of its area in
the L. Run 17's release run marked 19 of them. The table gives the deck's
figures for the block's own windows on run 17's layout: the share of the
window inside the L, its density over the whole window, and the density that
the notch's occupant must bring to its part of the window for the window to
reach 25%. The chip's windows will fall on its own grid, so these figures show
the scale only.

.. list-table::
   :header-rows: 1

   * - window (um)
     - inside the L
     - rules marked (density over the whole window)
     - needed in the notch's part
   * - (0, 0) to (800, 800)
     - 8.3%
     - AFil.g2 (3.1%), M1Fil.h to M5Fil.h (2.8 to 4.3%)
     - 22.6 to 24.2%
   * - (400, 0) to (1200, 800)
     - 20.0%
     - AFil.g2 (7.4%), M1Fil.h to M5Fil.h (8.4 to 10.3%)
     - 18.3 to 21.9%
   * - (0, 400) to (800, 1200)
     - 58.3%
     - AFil.g2 (21.1%), M5Fil.h (23.2%)
     - 4.4 to 9.4%
   * - (400, 400) to (1200, 1200)
     - 63.6%
     - AFil.g2 (23.8%), M2Fil.h, M3Fil.h, M5Fil.h (22.4 to 24.0%)
     - 2.8 to 7.1%
   * - (800, 0) to (1600, 800)
     - 65.8%
     - AFil.g2 (24.3%)
     - 1.9%

Run 19's densities over the L were within half a point of run 17's, and run
23's (table above) differ from run 19's by a point at most. Counted the same
way on run 19's filled GDS, the same layers fall short in the same windows, and
on Metal1 to Metal5 the notch's part needs at most 0.4 points more than the
table gives. The Activ fill of run 19 is a quarter smaller than run 17's
(65,302 against 85,532 um2), so Activ comes to 6.6, 23.0 and 23.0% over the
windows from (400, 0), (400, 400) and (800, 0), and the notch's part needs
23.0, 5.5 and 5.8% of Activ there. These windows were not counted again on run
23's layout, whose Activ fill is the same as run 19's.

A notch whose density in each of these parts is 25% or more on every layer
therefore brings each of these windows over its limit.

TopMetal2 carries nothing of the block, so its density over the block is 0%
(the kit's global minimum, TM2.c, is 25%). It comes from the chip's TopMetal2
straps and fill over the block.

The fill adds capacitance that the SPEF, the models and sign-off's timing do
not count. ``make fill-rc`` extracts the routed block without and with its
metal fill and times both sign-off corners on their wire spread. It takes the
fill as one grounded net, which is the upper bound, since floating fill puts
its coupling in series and adds less. On run 29's layout its own extraction
gave 465.5 pF of nominal wire capacitance without the fill and 523.2 pF with it
(+12.4%). On run 17's layout a typical net of 2.8 fF (the median) gained
0.24 fF or 8.6%, and one net in ten 26% or more. The worst slacks of run 29
moved as follows.

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - without fill
     - with grounded fill
   * - setup, slow
     - +0.639
     - +0.453
   * - hold, slow
     - +0.302
     - +0.284
   * - setup, fast
     - +2.808
     - +2.726
   * - hold, fast
     - +0.077
     - +0.076

Without the fill, the run gives sign-off's own figures, so the two columns
compare directly. Even as grounded metal the fill leaves 0.453 ns of setup
slack, 6.0% of the period (release 2.0: 0.489 ns; run 19: 0.426 ns). The real,
floating fill lies between the two columns.

What the GDS and the netlist leave out
======================================

The GDS holds the standard-cell fillers, two antenna diodes, the six SRAMs,
the fill above, and pin shapes and labels on Metal1 to Metal4 and TopMetal1.
It has no fill-exclusion marks, so the chip's fill run must leave the block's
layers alone over the L, which its prBoundary marks, and fill only the notch
and TopMetal2. The netlist leaves out the fillers and the antenna diodes, which
have no logic, and has no supply ports, so a chip LVS has to allow for the
two diodes of the layout.
