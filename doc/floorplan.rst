==============
XPIC floorplan
==============

The block is laid out flat on an L-shaped outline: a die rectangle of 3:2 whose south-west quarter
is notched out. The upper arm holds the H column in its west half and the hub in its east half, and
the right leg holds the V column. The six SRAMs stand in pairs at the edges, with their pins facing
the lane band between them, so that the per-cycle sample traffic of each polarization stays inside
its own column and only per-symbol sums and errors cross the L.

The outline was recomputed from each synthesis until RTL freeze. It is now fixed in
``flow/outline.env``, written from the netlist of the frozen RTL (commit 2f3a1d5): a die of 2196.48
by 1466.64 um (3,221,445 um2) with a notch of 1098.24 by 733.32 um, and an L-shaped core of
2,337,158 um2, which the frozen netlist fills to 52.9%. The flow keeps that die and notch and only
recomputes the utilization, so the outline never grows. The worked figures below are those of
run 9 in ``runs/`` (LMS_LANES = 2), a little smaller than the frozen outline.

Outline
=======

The outline is sized for 53% utilization of the L-shaped core, counting the synthesized cell area
and the macros:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - standard cells at synthesis
     - 656,065 um2
   * - six SRAMs of 702.83 by 136.97 um
     - 577,600 um2
   * - L-shaped core at 53%
     - 2,321,770 um2

With a die of width W = 1.5 H, a notch of W/2 by H/2 and core margins mx and my, the core has the
area (W - 2 mx)(H - 2 my) - W H / 4. The margins are 10.08 um across (21 sites) and 11.34 um up
(three rows), and the notch corner is put on the site and row grid, so that the rows of the upper
arm start exactly at the notch's north edge plus the margin. Solving for H and rounding to the grid
gives:

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 0 to 2193.60
     - 0 to 1459.08
   * - notch (no rows, no cells, no wires of ours)
     - 0 to 1096.80
     - 0 to 729.54
   * - core rectangle
     - 10.08 to 2183.52
     - 11.34 to 1447.74

The die stays rectangular. In the notch the rows are removed, a hard placement blockage covers it,
and routing obstructions lie on Metal1 to Metal5 and TopMetal1. Those on Metal3 and Metal4 end one
minimum spacing (0.21 um) short of the notch's east and north edges, where the pins on those layers
stand with their outer edges on the outline, so every pin is a spacing clear of them and no wire of
ours can pass into the notch. The check of the placed DEF (``make check-floorplan``) accepts the
utilization within one point of 53%, and obstructions that end up to one spacing short of the notch
but none that reach into the L.

Regions and macros
==================

.. list-table::
   :header-rows: 1

   * - region
     - SRAMs
     - logic
   * - upper arm, west half (H column)
     - ``tap_hh`` flush north-west, pins down; ``tap_vh`` mirrored on the notch's north edge, pins up
     - lanes HH and VH, their updaters and the H sample line in the band between them; H input
       registers in the strip east of the SRAMs
   * - right leg (V column)
     - ``tap_vv`` flush south-east, pins up; ``tap_hv`` above it, pins down
     - lanes VV and HV, their updaters and the V sample line in the band between them; V input
       registers in the strip west of the SRAMs
   * - upper arm, east half (hub)
     - ``hist_h`` on the north edge at the hub's west end, pins down; ``hist_v`` flush east just
       above the leg, pins up
     - slicers, error monitor, estimator, exporter and registers; decision registers on the east
       edge, coefficient registers on the north edge
   * - notch corner and leg's south edge
     -
     - sequencer near ``clk`` and ``rst_n``; ring node and scan ports west of ``tap_vv``

Pins down means orientation R0 (the macro's pins are all on its lower edge), pins up means MX. Each
SRAM has a halo of 20 um with no rows, and its constant pins (BIST inputs, the unused port A data
and mask, ``A_DLY`` and ``B_DLY``) share tie cells in the first row beyond the halo, eight pins to a
cell. That takes about 200 tie cells in place of the 1,550 that one cell per pin would need.

The notch's inner corner is where the nets between the arm west of it and the leg turn, some 300 of
them: the products and terms of the cross lanes, the samples of lane HV, the shared updaters' tap
words and the register read-back. Placement draws their ends against the notch's two edges, and then
all of them turn in the first few gcell columns and rows beside the corner. While the cells are
placed, a keep-out holds them from 60 um west to 160 um east of the corner and from 240 um below it
to 40 um above, which spreads those ends. The keep-out is lifted once detailed placement is done, so
that the clock tree, whose root and trunk stand at the corner, and the repairs after it find the
corner almost empty and see no blockage.

Note that the detailed placer treats every placement blockage as hard, a partial one too. The 30%
blockage of run 17 over the same area left it without a single cell, through the clock tree and
global routing.

An SRAM's read data arrive 5.6 ns after the clock at the slow corner, so each register that takes a
DOUT pin is set in line with its pin in the first row beyond the halo once global placement is
done. The wire to the register's loads then falls in the next cycle.

The error monitor (``u_mon``) has no region or placement rule of its own. It connects only to the
slicers' error registers and to the register block's read multiplexer, so global placement puts its
cells among them, at the hub's west end (its flops lie between x = 981 and 1,305 um in run 23). Its
four clock gates get their branches from the designed tree like every other gate, and its 157 flops are
stitched into the ``clk`` chains by location like all others.

Both lane bands have the same height. The arm's core is 706.86 um high, and two SRAMs take
273.94 um, which leaves a band of 432.9 um, or 392.9 um of rows inside the halos. At
placement the H band is 44% full and the V band 43%, against a limit of 60%.

Pins
====

Every port has a pin on the edge of its interface, on Metal3 where the edge is vertical and on
Metal4 where it is horizontal. Pins are 1 um deep with their outer edge on the outline, on the
notch's edges and the south edge as on the east and north ones, and stand 2.52 um apart, centred on
their registers' region. ``clk`` and ``rst_n`` stand in the two gcell rows below the corner's gcell,
9.66 and 16.80 um below the inner corner, because the corner gcell has only the 1.08 um of the arm
above the notch for its horizontal tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - notch, east edge
     - ``clk``, ``rst_n`` at the inner corner; ``smp_valid``, ``smp_v_i``, ``smp_v_q`` level with
       the V lane band
     - 23
     - Metal3
   * - notch, north edge
     - ``smp_h_i``, ``smp_h_q`` below the strip east of the H SRAMs
     - 20
     - Metal4
   * - east
     - ``dec_*`` above ``hist_v``
     - 65
     - Metal3
   * - north
     - ``cfx_*`` east of ``hist_h``
     - 35
     - Metal4
   * - south, leg
     - ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` west of ``tap_vv``
     - 23
     - Metal4

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width, pitch (um)
   * - Metal1
     - rails on the rows
     - 0.44
   * - Metal5
     - horizontal straps, VDD and VSS in turn
     - 1.8, 75.6
   * - Metal5 over each SRAM
     - straps across its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
     - 1.8, 15.12
   * - TopMetal1
     - vertical straps; their full lengths are the block's supply pins
     - 2.2, 75.6

The rails reach TopMetal1 through via stacks where the straps cross them. The core's Metal5 straps
sit in the middle of a row, never over a rail, because a strap over a rail of the other net would
cut that rail off from every stack. Nothing of ours is on TopMetal2, and signals use Metal1 to
Metal5.

Routing
=======

The global router's gcells are 7.2 um square from the origin, so the notch's north and east edges
run through gcell row 101 and column 152, which keep 1.08 um of the arm and 3.36 um of the leg. The
router rates the east and north edges of the corner gcell by the notch's share, 2 and 9 tracks,
although neither crosses the notch, and it routed nets along the cut row into the corner gcell. With
no keep-out at the corner, that gcell ended two tracks over on both edges in every placement we
tried, whatever the density or the layer adjustments. Metal3 and Metal5 of the cut row are therefore
left out of the global route. The pins on the notch's north edge are on Metal4 and keep their way out.

With the old clock tree, the keep-out lifted after placement and the cut row left out, neither the
first global route nor the routes after the repairs left a gcell edge over its adjusted capacity.
The new clock tree's trunk buffers first stood beside the ``clk`` pin, so the port's net and two
trunks climbed through the gcell column east of the corner, which ended one track over. With the
trunk buffers moved off the corner gcell, the corner is clear. On run 19's layout the first global
route still leaves two gcell edges one track over each, with real tracks free: at the pin corner of
``tap_hv`` (x 1476.0 to 1483.2 um, y 576.0 to 583.2 um) and at the east end of its pin edge. The
routes after the repairs leave none, and detailed routing is clean. The spot is one track over or
clear depending on small changes of the placement, so the first pass's target is not met.

.. list-table::
   :header-rows: 1

   * - layout
     - edges over after the first global route
     - after repair
   * - run 17, 30% blockage at the corner, empty in effect
     - 1, at the pin corner of ``tap_hv``
     - 0
   * - no keep-out
     - 5, four on the corner gcell and one at the pin corner of ``tap_hv``
     - 5
   * - keep-outs clear of the 40 um around the corner and of the clock trunk's strips, cut row left
       out
     - 2, at the pin corner of ``tap_hv`` and just east of the corner
     - 1
   * - keep-out lifted after placement, cut row left out, old clock tree
     - 0
     - 0
   * - the same with the new tree, trunk buffers beside the pin
     - 1, on the gcell column east of the corner
     - 0
   * - run 19b, trunk buffers off the corner gcell
     - 1, in the row cut by ``tap_hv``'s pin edge
     - 0
   * - run 19b, the rows cut by the SRAMs' pin edges left out on Metal3 and Metal5
     - 2, in the rows below ``tap_hv``'s halo
     - 2
   * - run 19b, the SRAM halos given the upper layers' adjustment on Metal2 and Metal3
     - 11, 26 tracks, most in the halo of ``tap_hv``
     - 12, 25 tracks
   * - run 19, inverters in the tree
     - 2, at the pin corner of ``tap_hv`` and at the east end of its pin edge
     - 0

The two middle rows of run 19b were tried and dropped.

The pin corner of ``tap_hv`` (x 1476.0 to 1483.2 um, y 554.4 to 576.0 um) carries lane HV's traffic.
Its 64 read-data and tap registers stand in line with their pins, and their wires run west to the H
column's multipliers and the read-back. Its address and write registers stand west of the macro and
wire east to their pins, and the hub's wires into the V band pass round the same corner of
``tap_hv`` and ``hist_v``. ``make congestion`` draws the gcells that the first global route leaves
over capacity, and none when the route writes no report.

In release 2.0 (run 23) the first global route ends one track over at the same corner, on the edge
x 1461.6 to 1468.8 um, y 576.0 to 583.2 um, with free tracks, and so do the routes after the
repairs. After detailed routing, setup is repaired once more on extracted wires with a quarter more
wire capacitance for the fill (tools/post_route.tcl). Its changed nets are routed globally again,
which leaves 36 gcell edges over the adjusted capacity, all with free tracks, and detailed routing
then ends clean. On run 23's layout the global-route estimate put the nets of a few weak gates in the
hub 35 to 50% lighter than extraction, and the path through them missed the fill's setup target.

Clocking and scan
=================

``clk`` enters just below the notch's inner corner, which lies about as far from the middle of
the H column, of the hub and of the V column (700 to 900 um). ``ring_clk`` enters on the leg's
south edge next to the ring node. Every register bank sits behind an instantiated clock gate, and
the SRAM clocks are gated by their port enables.

The ``clk`` tree is built in two parts. The trunk is placed by the flow's own hook before the tree
builder runs. Three trunk buffers (``sg13g2_buf_16``) stand at the corner next to the pin, and each
drives one wire to a tap buffer of the same size at the middle of its region's registers. A
register behind a clock gate counts at its own place, so a tap sits where its registers are, not
where placement put the gates. The trunk wires run on Metal4 and Metal5 at twice the width and
spacing. On those layers a wire of 900 um adds under 60 ps, so the trunk has no repeaters, and the
builder is told to leave the pin's net and the trunk nets as they are.

The builder then grows each region's tree below its tap, through the clock gates to the registers,
and balances the three regions and the gated branches against each other. Its options follow from
the layers and the cells.

.. list-table::
   :header-rows: 1

   * - option
     - value
     - reason
   * - buffer distance
     - 350 um
     - The upper levels run on Metal4 and Metal5 (about 70% of the tree's wire). There a
       ``sg13g2_buf_8`` (about 0.54 kohm at the slow corner, 8 fF in) is best repeated every
       290 um and 380 um. The builder's least distance of 151 um (40 rows) gave run 17 a tree of
       28 levels.
   * - cells
     - ``sg13g2_inv_4``, ``_8``, ``_16`` and ``sg13g2_buf_4``, ``_8``, ``_16``
     - The delay of cells of drive 1 and 2 swings with their wire load, so estimates and routes
       disagree. With them the routed tree had 0.46 ns of register skew, and 0.22 ns without.
       Inverters draw half a buffer's internal power: a tree of buffers alone drew 10.46 mW, and
       9.54 mW with inverters.
   * - sink cluster
     - 8
     - the libraries' fanout limit of 8, which sign-off holds on clock nets too
   * - skew limit
     - 0.15 ns
     - half the 0.30 ns allowed at sign-off, which leaves room for routing
   * - non-default rule
     - the builder's upper half of the levels
     - the trunk has its own rule of twice the width and spacing

The SRAM clock gates are taken off the tree while it is built and hung afterwards on the tree net
whose arrival puts the SRAM clock pins about 0.4 ns ahead of the registers that capture their read
data.

The builder balances the gated branches against each other only coarsely, and in the first build
of release 2.0.1 the means of the gates' registers ran from 1.38 to 1.61 ns at the slow corner. So
after the tree is built, each gate of ``clk`` whose registers' mean arrival lies more than 30 ps from
the mean of all gated registers is hung on the tree net that brings it nearest, as the SRAM gates
are. That step works on placement estimates, which put a single branch up to 0.05 ns off its routed
arrival. The route stage therefore measures again on extracted wires after its setup repair, and
puts an ``sg13g2_buf_2`` in front of the gate of each branch whose earliest register comes more than
0.165 ns before the latest, unless the branch's own latest register would then be the latest, for up
to three rounds. In release 2.0.1 the first step moved 21 gates and the second delayed three, and the
registers spread 0.196 ns at the slow corner (runs/26_release_2_0_1.rst).

``make clock-report`` gives the levels, arrivals and skew of each region on the routed and
extracted layout, and ``make clock-picture`` draws the tree.

.. image:: xpic_clock_tree.png
   :alt: clk trunk from the notch's inner corner to the three taps, the trees of the H column, hub and V column, and ring_clk
   :width: 640

The picture shows the trunk in yellow, the H column's tree in green, the hub's in cyan, the V
column's in magenta, ``ring_clk`` in red and the clock gates in white.

The flops are swapped for their scan twins after the floorplan and stitched by location after a
first global placement: the flops of ``clk`` are ordered in a serpentine over bands of ten rows and
cut into chains 0 to 6 of equal length, and the flops of ``ring_clk`` form chain 7. A synchronizer's
first stage is put just ahead of its second stage, so that its output reaches nothing else and no
chain ends on it. ``scan_en`` is buffered as a tree by the placement's repair.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 6
     - ``clk``
     - 978 or 979 each (run 23)
   * - 7
     - ``ring_clk``
     - 91

Functional ECOs
===============

A change after hand-off can be made on the final database of the released layout, so that everything
already signed off stays where it is. The error monitor was first added this way, in releases 1.2 and
1.2.1, before release 2.0 took it into the sources and built the block afresh. The ECO stage lives in
release 1.2.1's commit fed9932 and rebuilds there. After ``git checkout fed9932``, ``make signoff``
builds release 1.1, the ECO on its routed database and both sign-off configurations.

The released sources were never edited. The change was a set of patches applied to a copy of the
sources, and the copy was synthesized by the release's own script. Release 1.1's routed netlist, in
its functional form (scan flops as plain flops, scan outputs tied low), was then compared with the
patched synthesis register by register. The routed netlist is the one to compare, because the flow
has buffered and renamed its nets. Each register came out new, changed or equal. For a changed
register the comparison first looked for one gate (an OR, AND or multiplexer) that turns the old
input into the new one. Failing that, it copied the new cone up to the nets that already exist in the
layout, which kept the copy small.

The ECO stage then edited the final database in this order:

#. The fill cells came out, and the global router opened an incremental session before the first
   edit, so that it knew the routes of the start.
#. The new cells were created, the new flops as scan flops, and the changed registers moved to their
   new inputs. Gates that no longer drove anything were removed last, because some of their nets
   were reused.
#. The new cells were placed with every start cell locked. The new flops joined the ``clk`` chains
   next to their nearest flops. Each new clock gate got a buffer tree built on its flops' places and
   was hung on the tree net that kept its flops inside the start's range of arrivals.
#. Slew, capacitance, fanout and setup were repaired with the start cells locked. Hold was repaired
   by delay cells up to the 0.1 ns margin at the new endpoints, and at any other register input that
   lost more than 3 ps back to its start figure or the margin, whichever is lower.
#. The wires of the changed nets were removed and the global route finished around them. Setup was
   repaired once more on the global route's parasitics before detailed routing, antenna repair, fill
   and the flow's own finishing steps.

The stage stopped if any start cell had moved. A ``[frozen]`` table in the ECO's sign-off
configuration held the result to the start: ports, pins, pin order, outline, placement and clock
tree, with every cell that the ECO added to the tree or removed listed with its reason. The table was
generated from the stage's list of removed cells and committed, so that any change of the ECO failed
the frozen check until the table was written again.

Sign-off's ``equiv`` proved the ECO'd netlist against the patched synthesis, except for 28 next
states of ``u_fbm.u_lane_v.fetch_product``, which it left undecided even with ``patience = 10``.
They hold release 1.1's lane multiplier, which the ECO kept, while the patched synthesis built the
same multiplier in another form. A proof of the routed netlist in its functional form against the
patched RTL (``make final-equivalence``) passed and stood in for them, and the item stayed on the
pending list as a limit of the tool.

The cause is flat synthesis. It rebuilds every operator on each run, and an unchanged multiplier can
come out in another form once the logic around it changes. A later ECO keeps the proof structural if
the lanes and the estimator's multipliers are synthesized as modules of their own and kept as
hierarchy, so that a patch resynthesizes only the modules it changes.
