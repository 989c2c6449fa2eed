==========================================
Release 1.0.1: the release run at 3d682bf
==========================================

Run 18 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit 3d682bf with an empty build folder. It differs from release 1.0 only in
the scope of sign-off: the kit's density rules judge chip area, since the deck
counts the part of an 800 um window outside prBoundary as empty and TopMetal2
is the chip's layer, so ``[decks] density`` is no longer set and signoff/pending
is empty. The fill stays in the GDS that ``drc`` and ``lvs`` read.

The one command rebuilt the block from synthesis on the frozen outline to the
filled GDS, ran the three power runs and the views, then sign-off with the
release bars, then the other own checks on the same build, in 52 minutes on
15 cores. The layout came out as in run 17: every recorded figure matched the
record.

::

    PASS  rebuilt      11 of 11 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS xpic: 31 passed; not applicable: lock, frozen, levels
    figures: setup_slack_ns=0.46428 hold_slack_ns=0.089121 power_mw=84.461 synth_cells=40610
    power_idle_pct 10.1
    power_copolar_pct 61.7
    Thin classes: none
    own checks: 2 passed, 0 failed      (power-ratios, views; before sign-off)
    own checks: 15 passed, 0 failed     (the rest, after it; path-classes read this run)

``lock`` is not applicable in a checkout that has no locked copy beside it;
the lock is compared in the project's working checkout and in CI.

The kit's extra rules
=====================

A release of over 10,000 cells leaves out the kit's extra DRC rules. They were
run beside the release run on the same filled GDS, with ``signoff run
signoff/xpic.toml --only drc -j 4`` into a folder of its own:

::

    PASS  drc          3 of 3 items passed, 3042 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main and the extra rules found no marker on the released layout and its
fill.

What was not run
================

The STIL view was read by the project's scan view check only, not by an ATPG
tool. Fill is still not seen by extraction; ``make fill-rc`` was not run again,
since the layout is that of run 17.
