Layer comparison and hand-off of the two revisions
==================================================

The respin may change only mcon, met1 to met5 and the vias between them (via, via2,
via3, via4). ``make layer-compare`` holds its GDS to that. It runs
``scripts/compare_layers.py`` on ``BASE_GDS`` and ``RESPIN_GDS``, by default the
``6_final.gds`` of the base and of the respin, and writes
``build/respin/layer_compare.txt``. The respin's GDS did not exist yet when this was
written, so the check was shown on altered copies of run R42E's GDS. The real pair
has not been compared.

How layers are judged
---------------------

Every layer and datatype that holds a shape or a text below the top cell of either
file is named from the KLayout layer properties of the sky130A PDK, which the script
reads at run time. A pair whose name begins with mcon, met1 to met5 or via to via4
(drawing, pin, label and every other purpose) may differ. Every other named pair is
frozen and must be the same in both files. The check fails on a frozen layer that
differs, on a layer that only one file has, on a pair that the layer properties do not
name, on a missing or unreadable file, and on a top cell other than ``ouray_mer``.

One layer in the flow's GDS is not in the kit's table. R42E's GDS holds 17 boxes on
14/0, and they are the 17 placement blockages of its ``6_final.def``, which the flow's
DEF reader puts on a layer called PLACEMENT_BLK with no GDS number. The stream-out
numbers that layer, and the script names it by that number and treats it as frozen,
since placement is frozen. If a later flow gives it another number, the check fails
on an unnamed layer until the script is changed.

R42E's GDS holds 53 pairs: 20 on metal layers and 33 frozen ones, from nwell to li1,
the implants, the cell outlines, the mask-data layers of the SRAM bit cells (cfom,
cp1m) and 14/0.

Flat and windowed comparison
----------------------------

Flattened, the die holds about 125 million shapes and texts per file, many of them in
the SRAM bit cells. We first tried a flat XOR of every layer in 250 um tiles (KLayout's
tiling processor, one core):

.. list-table::
   :header-rows: 1

   * - layer
     - flat shapes
     - time
   * - prBoundary.boundary (235/4)
     - 0.61 million
     - 10.5 s
   * - li1.drawing (67/20)
     - 9.8 million
     - 106.5 s
   * - licon1.drawing (66/44)
     - 11.8 million
     - 100.6 s

At that rate the 53 layers would take about 20 minutes for each comparison, so we
stopped it after the third layer. The script now uses the hierarchy to find where the
two tops can differ, and XORs flat only there. A cell below the top that has the same
name, shapes, texts and instances in both files is the same. Each top instance that
is in one file only, or whose cell changed, marks its bounding box on every layer, and
so does every shape or text of the top's own that differs. Both files are flattened
inside these windows, and the XOR area and the texts that differ (string and position)
are counted there. Outside the windows the two tops hold the same cells at the same
places and the same shapes of their own, so the result is the flat XOR of the whole
layer. R42E's GDS against itself took 51 s and 1.6 GB on one core.

Test inputs
-----------

``make layer-compare-cases`` writes altered copies of ``BASE_GDS`` with
``scripts/layer_compare_cases.py``, compares each with the base and fails if a
verdict is not the expected one. On R42E's ``6_final.gds`` it took 4 to 5 minutes on
one core, and every verdict was the expected one.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - verdict
   * - ``moved_cell.gds``
     - buffer ``wire10930`` (sky130_fd_sc_hd__buf_12) moved 5 um in x
     - FAIL, 15 frozen layers differ
   * - ``changed_cell.gds``
     - a label on li1.label added inside sky130_fd_sc_hd__buf_12, placed 383 times
     - FAIL, li1.label differs in 383 texts
   * - ``metal_only.gds``
     - a met2 wire of 3 x 0.14 um and a via2 cut of 0.2 x 0.2 um added in the top
     - PASS, met2.drawing and via2.drawing differ
   * - ``missing_layer.gds``
     - every text on met5.label (72/5) removed
     - FAIL, 72/5 missing in the respin
   * - ``unknown_layer.gds``
     - a box on 200/7
     - FAIL, not in the kit's table and missing in the base
   * - ``missing_file.gds``
     - never written
     - FAIL, cannot run

The moved buffer, from ``build/layer_cases/moved_cell.txt``::

    top instances only in the base or of a changed cell: 1: wire10930 (sky130_fd_sc_hd__buf_12 at 426.88,21.76)
    top instances only in the respin or of a changed cell: 1: wire10930 (sky130_fd_sc_hd__buf_12 at 431.88,21.76)

    layer    name                   class    XOR area (um2)   texts  result
    65/20    diff.drawing           frozen           16.500       0  FAIL, frozen layer differs
    66/20    poly.drawing           frozen           11.366       0  FAIL, frozen layer differs
    67/5     li1.label              frozen            0.000       6  FAIL, frozen layer differs
    67/20    li1.drawing            frozen           15.793       0  FAIL, frozen layer differs
    67/44    mcon.drawing           metal             0.695       0  differs, allowed
    68/16    met1.pin               metal             0.116       0  differs, allowed
    ...
    53 layers compared in 43 s
    LAYER COMPARE FAIL

The buffer's met1 rails lie on the row's own rail, so met1.drawing shows no
difference, while its pin shapes on met1.pin do.

The metal-only copy, from ``build/layer_cases/metal_only.txt``::

    layer    name                   class    XOR area (um2)   texts  result
    69/20    met2.drawing           metal             0.420       0  differs, allowed
    69/44    via2.drawing           metal             0.040       0  differs, allowed

    53 layers compared in 40 s
    LAYER COMPARE PASS

The missing layer, from ``build/layer_cases/missing_layer.txt``::

    72/5     met5.label             metal                            FAIL, missing in the respin
    ...
    failed: 72/5 (met5.label): missing in the respin
    LAYER COMPARE FAIL

``make layer-compare`` with only ``BASE_GDS`` given stops at once, since the respin's
GDS is not there::

    layer compare: cannot run: .../results/sky130hd/ouray_mer/respin/6_final.gds does not exist
    LAYER COMPARE FAIL

Hand-off of both revisions
--------------------------

``make handoff`` now writes the views of each revision into its own folder,
``build/handoff/base`` and ``build/handoff/respin``, and ``make handoff-check`` checks
both. We ran both on a copy of R42E's ``6_final.odb`` and ``6_final.gds``
(``HANDOFF_BASE``), and on a stand-in respin folder (``HANDOFF_RESPIN``) whose two
files are links to the same copy. The respin's views therefore exercise the targets
and the check against the patched RTL, but they are base views. The constraints are
those of 38b810a, which differ from R42E's in the scan port budgets and the shift
mode's resets.

.. list-table::
   :header-rows: 1

   * - step, one thread on one core
     - wall time
     - result
   * - ``make handoff``, both revisions
     - 7 min 27 s
     - views and manifests written
   * - ``make handoff-check``, both revisions
     - 4 min 32 s
     - 21 of 21 checks pass in each folder
   * - ``make handoff-check`` with ``HANDOFF_RESPIN`` on a folder without a database
     - 1 min 55 s
     - base 21 of 21, respin fails (no rule for its ``6_final.odb``), exit 2

The base's figures equal those of R42E's own views: the worst clock-to-output delay
into the smallest load is 7.175 ns (ss), 3.821 ns (tt) and 2.425 ns (ff), and 2,928
drivers without parasitics drive nothing.

The real pair: R44 and variant one
----------------------------------

``make signoff`` on R44 built variant one (round-half-even) on R44's final database
(0 routing and 0 antenna violations, no cell added, moved, resized or removed), and
``make layer-compare`` on R44's base and variant one's GDS fails::

    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.137       0  FAIL, frozen layer differs
    67/44    mcon.drawing           metal            11.906       0  differs, allowed
    68/20    met1.drawing           metal           938.815       0  differs, allowed
    69/20    met2.drawing           metal           940.561       0  differs, allowed
    70/20    met3.drawing           metal          1097.910       0  differs, allowed
    53 layers compared in 39 s
    failed: 67/20 (li1.drawing): frozen layer differs
    LAYER COMPARE FAIL

The respin's new li1-to-met1 vias (``VIA_L1M1_PR_MR``) put li1 enclosures that stand
0.137 um2 in all outside the spares' li1 pins, so the respin changes the li1 mask, which
the statement of work forbids. Sign-off's ``frozen`` check had counted the same landings
as li1 changes. The change scripts must land on the spares' pins with vias whose li1
lies inside the pin shapes; this was not done.

R45B and its variant one: vias inside the pins
----------------------------------------------

Reading R44's pair again showed where its 45 li1 pieces came from: each is the li1
pad of a li1-to-met1 via that one revision has and the other lacks, and 17,883 of
R44's 198,878 such vias stand partly outside their cell's li1. So any via that the
respin's router takes up, moves or adds can change li1: on a spare, on a tie net
routed again, or on an untouched net that the router moves while it mends its own
violations (25 of the 45 pieces). The respin cannot avoid that on such a base.

From R45 on, the base's detailed routing and its ECO land every li1-to-met1 via inside
its pin's li1 (``VIA_IN_PIN_MIN_LAYER`` and ``_MAX_LAYER`` = li1), and so does the
respin. Pin access on R44's tree found 6 pins without an access point either way, and
R45 routed with no violation. ``make respin-one`` on R45B's database routed with no
routing violation and no cell added, moved, resized or removed, but left 5 nets over
the antenna ratio, so the ECO check refused it; its GDS was then written by hand
(the flow's ``do-gds`` for ``FLOW_VARIANT=respin_one``) for this comparison::

    cells changed below the top: 0
    67/5     li1.label              frozen            0.000       0  same
    67/16    li1.pin                frozen            0.000       0  same
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             9.957       0  differs, allowed
    68/20    met1.drawing           metal           701.331       0  differs, allowed
    68/44    via.drawing            metal            32.130       0  differs, allowed
    70/20    met3.drawing           metal           829.477       0  differs, allowed
    71/20    met4.drawing           metal           733.908       0  differs, allowed
    53 layers compared in 27 s
    LAYER COMPARE PASS

Sign-off's ``frozen`` on the same variant (``--only frozen``) passes 7 of 8 items and
fails ``layer/li1`` with 126 changes, each a new or moved ``L1M1_PR_MR``: it counts
the via's li1 pad as a li1 change even where the pad lies inside the pin, so it cannot
tell a metal-only change from a li1 change. That item is listed with a ``tool:``
reason, and this comparison stands in for it.

Not run
-------

- The pairs of the base with ``respin_two`` and ``respin_both``: variant two stopped in
  its detailed route on R45B (DRT-0206), and variant both starts from it.
- The hand-off of the real respin database, for the same reason.
- GDS properties (the instance and net names that the flow writes) are not compared,
  only shapes and texts.
- The kit's table also names mask-data layers of the metals (cmm1 to cmm5, cviam to
  cviam4), and the script counts them as frozen. The flow's GDS has none of them.

R46 and its variant one
-----------------------

Variant one of R46 was built by ``make respin-one`` at 57ff4b5, the changed nets
routed in a session of their own with every other net held (runs/respin.rst, R46: the
first routing sessions), and ``make layer-compare`` compared its GDS with R46's. All 45 layers that
are the same include every frozen one, and the differences lie on mcon, met1 to met4
and their vias (excerpt of ``build/respin/layer_compare.txt``)::

    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             2.225       0  differs, allowed
    68/20    met1.drawing           metal           132.199       0  differs, allowed
    68/44    via.drawing            metal             3.780       0  differs, allowed
    69/20    met2.drawing           metal           186.683       0  differs, allowed
    69/44    via2.drawing           metal             4.000       0  differs, allowed
    70/20    met3.drawing           metal           222.301       0  differs, allowed
    70/44    via3.drawing           metal             2.320       0  differs, allowed
    71/20    met4.drawing           metal           475.320       0  differs, allowed
    53 layers compared in 25 s
    LAYER COMPARE PASS

The respin drops 63 via instances of the base and places 354, all of them vias of the
routing layers. Sign-off's ``frozen`` passed placement, the clock tree, pins, outline
and every base layer but li1, on which it counts the 28 new li1-to-met1 vias (a
``tool:`` row in ``signoff/pending``).


At 1f34eaa, with the repeaters planned from the drive limits, variant one was built
again and compared in the same way::

    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             1.675       0  differs, allowed
    68/20    met1.drawing           metal           118.422       0  differs, allowed
    68/44    via.drawing            metal             3.172       0  differs, allowed
    69/20    met2.drawing           metal           181.706       0  differs, allowed
    69/44    via2.drawing           metal             3.160       0  differs, allowed
    70/20    met3.drawing           metal           194.798       0  differs, allowed
    70/44    via3.drawing           metal             2.600       0  differs, allowed
    71/20    met4.drawing           metal           413.862       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    53 layers compared in 29 s
    LAYER COMPARE PASS

It drops 41 via instances of the base and places 307. Sign-off's ``frozen`` counts 23
new li1-to-met1 vias on li1 there.

At e7a5a45 (run V1c, the variant one of record) the pair gives::

    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             1.549       0  differs, allowed
    68/20    met1.drawing           metal           108.112       0  differs, allowed
    68/44    via.drawing            metal             3.091       0  differs, allowed
    69/20    met2.drawing           metal           190.984       0  differs, allowed
    69/44    via2.drawing           metal             3.560       0  differs, allowed
    70/20    met3.drawing           metal           199.192       0  differs, allowed
    70/44    via3.drawing           metal             2.160       0  differs, allowed
    71/20    met4.drawing           metal           399.355       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    53 layers compared in 28 s
    LAYER COMPARE PASS

It drops 42 via instances of the base and places 303.

At a1480ae (run V1d, variant one with the routing session of the second round of
variant two) the pair gives::

    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             1.789       0  differs, allowed
    68/20    met1.drawing           metal            56.059       0  differs, allowed
    68/44    via.drawing            metal             2.880       0  differs, allowed
    69/20    met2.drawing           metal           144.085       0  differs, allowed
    69/44    via2.drawing           metal             3.800       0  differs, allowed
    70/20    met3.drawing           metal           316.880       0  differs, allowed
    70/44    via3.drawing           metal             1.920       0  differs, allowed
    71/20    met4.drawing           metal           494.503       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    53 layers compared in 25 s
    LAYER COMPARE PASS

It drops 48 via instances of the base and places 290.

At 64ec659 variant one (run V1e) gives a1480ae's figures to the last um2. Variant two
(run V2m) and variant both, the revision that ships, give::

    variant two
    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             5.343       0  differs, allowed
    68/20    met1.drawing           metal           632.443       0  differs, allowed
    68/44    via.drawing            metal            19.561       0  differs, allowed
    69/20    met2.drawing           metal           779.168       0  differs, allowed
    69/44    via2.drawing           metal            15.080       0  differs, allowed
    70/20    met3.drawing           metal          1108.336       0  differs, allowed
    70/44    via3.drawing           metal             2.120       0  differs, allowed
    71/20    met4.drawing           metal           495.696       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    LAYER COMPARE PASS

    variant both
    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             7.213       0  differs, allowed
    68/20    met1.drawing           metal           685.325       0  differs, allowed
    68/44    via.drawing            metal            22.374       0  differs, allowed
    69/20    met2.drawing           metal           913.343       0  differs, allowed
    69/44    via2.drawing           metal            18.800       0  differs, allowed
    70/20    met3.drawing           metal          1423.391       0  differs, allowed
    70/44    via3.drawing           metal             4.040       0  differs, allowed
    71/20    met4.drawing           metal          1004.419       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    LAYER COMPARE PASS

Variant two drops 563 via instances of the base and places 971, variant both 614 and
1,259. Every layer below mcon is identical on all three pairs.

R47E and its three variants
---------------------------

The base with a buf_8 in every spare cluster (R47E, d2b475c) and its variants, built
by ``make respin-one``, ``respin-two`` and ``respin-both`` on it with 0af6cbd's
scripts, compared by ``scripts/compare_layers.py`` (the command of ``make
layer-compare``) pair by pair. Every layer below mcon is identical on all three pairs::

    variant one
    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             2.295       0  differs, allowed
    68/20    met1.drawing           metal           117.503       0  differs, allowed
    68/44    via.drawing            metal             4.320       0  differs, allowed
    69/20    met2.drawing           metal           138.178       0  differs, allowed
    69/44    via2.drawing           metal             3.200       0  differs, allowed
    70/20    met3.drawing           metal           216.938       0  differs, allowed
    70/44    via3.drawing           metal             1.280       0  differs, allowed
    71/20    met4.drawing           metal           499.469       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    LAYER COMPARE PASS

    variant two
    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             3.109       0  differs, allowed
    68/20    met1.drawing           metal           375.805       0  differs, allowed
    68/44    via.drawing            metal             9.835       0  differs, allowed
    69/20    met2.drawing           metal           255.053       0  differs, allowed
    69/44    via2.drawing           metal             7.920       0  differs, allowed
    70/20    met3.drawing           metal           572.591       0  differs, allowed
    70/44    via3.drawing           metal             1.400       0  differs, allowed
    71/20    met4.drawing           metal           217.202       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    LAYER COMPARE PASS

    variant both
    cells changed below the top: 0
    67/20    li1.drawing            frozen            0.000       0  same
    67/44    mcon.drawing           metal             5.404       0  differs, allowed
    68/20    met1.drawing           metal           493.309       0  differs, allowed
    68/44    via.drawing            metal            14.155       0  differs, allowed
    69/20    met2.drawing           metal           393.232       0  differs, allowed
    69/44    via2.drawing           metal            11.120       0  differs, allowed
    70/20    met3.drawing           metal           789.529       0  differs, allowed
    70/44    via3.drawing           metal             2.680       0  differs, allowed
    71/20    met4.drawing           metal           716.670       0  differs, allowed
    71/44    via4.drawing           metal             0.000       0  same
    LAYER COMPARE PASS

Variant one drops 96 via instances of the base and places 290, variant two 238 and
558, variant both 334 and 848.

Runs M47 and M48
----------------

``make layer-compare-variants`` compares each variant's GDS with the base's in one
step, and ``make signoff`` runs it since dc5d655. On the build folders of M47 and M48,
both ``make signoff`` from an empty folder, it passes for all three variants, with
mcon different by 2.295, 3.109 and 5.404 um2 as on R47E. The same script finds M48's
base and variants equal to R47E's on all 53 layers, with no cell changed.

Run R48C
--------

In the ``make signoff`` run at 89da833, ``make layer-compare-variants`` compares the
three variants built on R48C, the base of the mended RTL, with R48C's GDS. It passes
for all three: no cell changed below the top, li1.drawing, li1.pin and li1.label the
same, and mcon different by 4.786, 3.137 and 7.464 um2 for variants one, two and both.
Those variants fail sign-off on other checks (runs/respin.rst, V1g, V2q and VB3).

The variants built on R48C with the scripts of 30e1464 (runs V1h, V2r and VB4) pass
too, with li1.drawing, li1.pin and li1.label the same and mcon different by 4.714,
6.326 and 11.199 um2. That ``make layer-compare-variants`` ran in the checkout after
``make respin-one`` and ``make respin-both``. It first failed on variant two with
``cannot run`` (no ``6_final.gds``, since ``make respin-both`` builds only variant two's
database), because its prerequisites were read before ``RESPIN_VARIANTS`` was set and
so built nothing. The variable now stands ahead of the rule (df3b0f6). Variant two's
GDS was then written with ``make respin-two``, and the comparison passed.
