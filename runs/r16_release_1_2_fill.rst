Run 16: the kit's extra rules, and release 1.2 rebuilt with the fill held to them
==================================================================================

Run 15 left the kit's extra DRC rules open: the kit's own runner had not ended
them on release 1.2's GDS after 3.4 hours on one core. This run took them
through sign-off's own drc check, which splits them over several processes, and
then rebuilt release 1.2 with the one fault that they found in the project's
layout mended.

The extra rules
---------------

The committed configurations leave the extra rules out (``[decks] extra_rules =
false`` in ``signoff/pdl_chip.common.toml``), as a release of this size does.
Sign-off refuses to set that key twice through its includes, so
``scripts/extra_rules_config.py`` writes a copy of a configuration with the
shared file's text inline and only that line changed::

    python3 scripts/extra_rules_config.py signoff/pdl_chip_eco.toml build/extra_drc/eco.toml
    signoff run build/extra_drc/eco.toml --only drc --out build/extra_drc/run -j 4

On run 15's GDS (SHA-256 159718b0..., release 1.2 as first built from 31398d6)
it took 29 minutes and gave::

    FAIL  drc          3 of 8 items passed, 1754 s
            fail rule/M2Fil.b: 102 of 'Min. Metal2:filler space = 0.42'
            fail rule/M3Fil.b: 322 of 'Min. Metal3:filler space = 0.42'
            fail rule/M4Fil.b: 530 of 'Min. Metal4:filler space = 0.42'
            fail rule/M5Fil.b: 377 of 'Min. Metal5:filler space = 0.42'
            fail rule/Pad.dR: 70 of 'Min. recommended Pad to EdgeSeal space ...' = 25.00
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell

Every other rule of the extra set, the filler width and filler-to-TRANS rules
among them, is clean.

Filler space
~~~~~~~~~~~~

All 1,331 filler markers lie between squares of the project's second metal fill
(the cell ``pdl_chip_METAL_FILL``); none involves the kit's filler cells. The
cause is in the GDS stage (``flow/gds.py``): its second pass fills what the
first leaves, with ``fill_region`` and no origin, which aligns the squares of
each gap on an origin of its own. Squares of two gaps that lie close together
can then stand anywhere from 0.42 um down to 0.01 um apart. A replay of one 200 um tile of
Metal4 showed 15 such markers, all within the second pass and none between the
passes or across tile edges. Release 1.1's GDS has the same fault. The extra
rules on it (SHA-256 00407ce0..., run 13's; a configuration written the same way
from ``signoff/pdl_chip.toml``, 43 minutes) gave 103, 322, 530 and 376 markers
on Metal2 to Metal5 and the same 70 Pad.dR markers, and nothing else.

The flow script stays as release 1.1 was built, so that release rebuilds with
the same sums. Release 1.2 changes the masks of Metal2 to Metal5 anyway, so its
GDS stage (``eco/eco.mk``) now streams to ``6_final.stream.gds`` and runs
``eco/fill_space.py`` after it. That script takes the squares of the fill cell
in a fixed order and keeps a square only if it stands at least 0.42 um, corner
to corner, from every square kept before it, and then measures the space
between all filler shapes of each layer in the whole layout, the kit's filler
cells included. It fails if any pair is still too close, if the fill cell is
missing or if it holds anything but boxes. Its cases (``eco/test_fill_space.py``,
in CI) include the failing ones, and on release 1.1's GDS it fails with the
counts above. On release 1.2 it wrote::

    Metal2 squares 297594 removed 81 (81.0 um2) kept 297513
    Metal3 squares 487336 removed 285 (285.0 um2) kept 487051
    Metal4 squares 517522 removed 454 (454.0 um2) kept 517068
    Metal5 squares 867476 removed 326 (326.0 um2) kept 867150
    FILL SPACE PASS    (0 filler space markers under 0.42 um on each layer)

1,146 squares of 2.17 million go, 1,146 um2 in all.

Pad to seal ring
~~~~~~~~~~~~~~~~

Pad.dR is one of the kit's recommended rules. It asks for 25 um from each bond
pad's opening to the seal ring, for wedge-wedge wire bonding, and the kit notes
that the distance needed depends on the bonding process. Each of the 70 pads
stands 11.735 um (43 pads) or 12.135 um (27 pads) from it. The required rule
(Pad.d, 7.5 um) passes. The distance is set by the pad ring and the die, which a
metal-only revision cannot change, so it stays as a listed deviation for the
assembly house (integration notes, section Pad ring).

Release 1.2 rebuilt
-------------------

Commit d85fe56 holds the fill-space stage. A clean clone of it, with an empty
build folder linked as ``build`` and the lock beside it, ran on 8 threads::

    make gds finish eco_layout eco_synth eco_src THREADS=8      (22 minutes)
    signoff run signoff/pdl_chip_eco.toml -j 8 --record          (40 minutes)
    make eco_checks THREADS=8                                    (9 minutes)
    make eco_handoff THREADS=8
    signoff run signoff/pdl_chip_eco.toml --release -j 8 --out build/release_eco   (40 minutes)
    signoff run build/extra_drc/eco.toml --only drc --out build/extra_drc/run -j 4 (41 minutes, beside it)

The first line rebuilt release 1.1 from synthesis to its filled GDS and ran the
ECO's stages on it. The extra rules ran in a configuration written by
``scripts/extra_rules_config.py``, as above. Release 1.1 itself was not signed off again: nothing it is
built from changed since run 15.

Verdicts::

    SIGNOFF PASS pdl_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    12 passed, 0 failed                      (own checks on release 1.2)
    SIGNOFF PASS pdl_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
                                             (the release run, 40 minutes, record 20 of 20)
    FAIL  drc          3 of 4 items passed, 2458 s      (the extra rules, beside the release run)
            fail rule/Pad.dR: 70 of 'Min. recommended Pad to EdgeSeal space ...' = 25.00
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell

``lock`` passed in this clone. The record run wrote the ECO's 18 figures to
``runs/signoff.csv`` and left the file as it was: every figure equals run 15's.
The development run on the same layout before it (``signoff run
signoff/pdl_chip_eco.toml -j 8`` in the working repository) also gave SIGNOFF
PASS, with ``record`` 20 of 20 against those rows.

Release 1.2's ``MANIFEST`` differs from run 15's in the GDS alone::

    ad721a2d2336cd58...  pdl_chip.gds     (run 15: 159718b07831fa31...)
    eaf163fafa087d40...  pdl_chip.lef     (as run 15)
    10055b71a513a54a...  pdl_chip.v       (as run 15)

and the Liberty, SPEF and SDC files equal run 15's. The GDS of the development
run in the working repository has the same SHA-256 sum.

Figures
-------

Every figure of run 15 stands: the fill is drawn in the GDS alone, after the
database from which sign-off extracts and times, so setup (+0.731 ns), hold
(+0.054 ns in shift, +0.028 ns in capture), the SRAM read paths (+0.613 ns at
x1.2), clock insertion and skew (2.602 and 0.469 ns, the new registers at
2.553 ns), power (66.2 mW), drop and current density (38.6%) are unchanged.
The frozen figures are those of run 15: no cell added, removed, moved or
resized, 44 nets rerouted, the base layers, placement, pins, outline and the
four top layers unchanged. The project's layer comparison against release
1.1's GDS again finds 12 of 57 layers changed, all on the masks Metal2 to Metal5
and Via1 to Via4, and no base layer, Metal1 or top layer.

CI
--

An earlier CI run, on commit 5e17dbb, failed with one step of eleven, after
1,196 seconds; the part of its output that was kept shows ten steps passing and
not the failing one. ``.ci/run`` on clean clones of 5e17dbb and of the commits of
this run passed every step four times here, each with an empty home folder,
three of them at the path that CI uses. The failing step is not known. ``scripts/ci.sh`` now
ends with every step's verdict and the last 40 lines of any step that failed,
so the next failure shows in the kept output, and ``.ci/run`` pins the Python
packages to the versions the records were made with.
