The kit's extra DRC rules
=========================

The sign-off command's ``--release`` leaves the kit's extra DRC rules out for
a block of over 10,000 cells, so runs R1.0 and R1.1 checked the main rules
only, and the extra rules had last run on the layout of RTL freeze (run E2).
Here the command's drc check ran without ``--release``, which runs the main
and the extra rules, each layout in a run of its own:

* release 1.0's layout: ``signoff run signoff/pdr.toml --only drc`` in a
  clean clone of commit 9a2b26d, on the layout of run R1.0 (DEF SHA-256
  3981bc6b...), started 20:38;
* the ECO layout: ``signoff run signoff/pdr_eco.toml -D layout=... --only drc``
  on a copy of ECO layout RE2, started 21:33. RE2's geometry is that of
  release 1.1: RE3 and the release run's ECO layout (DEF SHA-256 784e8d0b...)
  differ from RE2 only in the names of the new registers, and their GDS
  records are equal to RE2's but for the time stamps of the library and cell
  records.

Both runs shared the machine with the release runs and the layout work, so
every deck ran slower than on an idle machine.

Decks and markers
-----------------

The kit's deck runs in parts; the markers of each part are in the run's
``drc/*.lyrdb``.

===========  =======================================================  ============  ================
part         rules                                                    release 1.0   ECO layout (RE2)
===========  =======================================================  ============  ================
front        main, front end (41 rules: Act, Gat, Cnt, pSD, TGO ...)  0             0
back         main, back end (540 rules: M1 to TM2, vias, Pad, Seal,   0             0
             fill, off-grid and acute-angle checks)
wells        main, NW and NBL (9 rules)                               0             0
extra0       extra, front end (179 rules: NW, Act, Gat, Cnt, Rsil,    0             0
             Rppd, npn13G2, Sal, EXTB ...)
extra1       extra, latch-up LU.a                                     0             0
extra2       extra, latch-up LU.d                                     0             0
extra3       extra, latch-up LU.d1                                    0             0
extra4       extra, latch-up LU.c and LU.c1                           not finished  not finished
extra5       extra, back end (88 rules: M1 to M5, vias, fill, Slt)    0             0
===========  =======================================================  ============  ================

Release 1.0's run ended after 185 minutes, and the ECO layout's after 187,
each with the same line::

  ERROR drc          2 of 3 items passed, 11101 s
          error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

(11,240 s for the ECO layout). On both, the two GDS items passed (every shape
and cell of the database is in the GDS), and every part but extra4 finished
with no marker; extra0 alone took 166 and 159 minutes. extra4, the latch-up
rules LU.c and LU.c1, which runs flat on one thread, had not finished when the
command's time-out stopped it, so those two rules are not judged on either
layout.

The time-out, read again. An earlier version of this record took the 180
minutes for a base time-out tripled by a patience of 3. That was wrong. On a
die of over 1 mm2 the sign-off command gives each deck 180 minutes at a
patience of 1, and neither configuration set a patience, so 1 was in force.
"(patience = 3 triples every time-out)" in the command's message is a hint of
how to raise it, not the setting of the run. The sign-off command's help,
section "The verdict", says that ``patience = N`` at the top level of a
configuration multiplies every tool's time-out. The runs in "Release 1.1's
layout with a patience of 2" below set it so.

No marker was found, so the release note of release 1.0
lists none, and there was no marker to fix in the ECO layout.

Release 1.1's layout with a patience of 2
-----------------------------------------

How the run was set. A clean clone of commit a9bf0d2 (release 1.1) rebuilt
release 1.1's layout with ``make eco-layout``; its DEF (SHA-256
784e8d0b...) equals that of run R1.1. In that clone, a configuration of two
lines, not committed there, set the patience:

.. code-block:: toml

   include = ["signoff/pdr_eco.toml"]
   patience = 2

and ``signoff run signoff/pdr_eco_latchup.toml --only drc --out FOLDER``
started at 01:54 on 21 December, without ``--release``. Each deck then had
360 minutes. The command ran its parts four at a time. The machine also ran
the release 1.2 layout work, kept under half its cores for most of the run,
and for the last hours a second run of this kind on release 1.2's layout.
Release 1.2's own configuration for this run is ``signoff/pdr_latchup.toml``:
``signoff/pdr.toml`` with ``patience = 2``.

The run ended at 05:30, after 12,946 s (216 minutes), with::

  PASS  drc          3 of 3 items passed, 12946 s
  SIGNOFF PARTIAL pdr-eco (not signed off): 1 passed; not run: ...

Every part finished within its 360 minutes, and none found a marker. The
latch-up part ends its log with::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

=======  =================================  ===========  ==================  =======
part     rules                              started      ran                 markers
=======  =================================  ===========  ==================  =======
extra0   extra, front end                   01:59        8,941 s (149 min)   0
extra1   extra, latch-up LU.a               01:59        1,307 s             0
extra2   extra, latch-up LU.d               01:59        1,473 s             0
extra4   extra, latch-up LU.c and LU.c1     01:59        12,644 s (211 min)  0
extra3   extra, latch-up LU.d1              02:21        1,327 s             0
extra5   extra, back end                    02:24        719 s               0
wells    main, NW and NBL                   02:36        757 s               0
front    main, front end                    02:43        780 s               0
back     main, back end                     02:49        654 s               0
=======  =================================  ===========  ==================  =======

So release 1.1's layout, which is release 1.0's with the ECO's 29 cells,
has no marker of any rule of the kit's decks, LU.c and LU.c1 included. The
release note of release 1.1 lists no latch-up marker, and there was none to
fix at its cause in release 1.2. LU.c alone ran for 211 minutes, more than
the 180 that a patience of 1 gives, which is why both earlier runs stopped
it.

Release 1.2's layout with a patience of 2
-----------------------------------------

How the run was set. ``signoff run signoff/pdr_latchup.toml -D
layout=FOLDER --only drc --out FOLDER2``, started at 04:31 on 21 December,
without ``--release``. ``signoff/pdr_latchup.toml`` is ``signoff/pdr.toml``
with ``patience = 2`` (360 minutes a deck). FOLDER held a copy of layout L5
(DEF SHA-256 08cd71bf...), which the release runs R1.2a and R1.2 rebuilt
byte for byte. It ran beside the run on release 1.1's layout until 05:30,
and beside the release runs.

The run ended at 07:50, after 11,548 s (192 minutes), with::

  PASS  drc          3 of 3 items passed, 11548 s
  SIGNOFF PARTIAL pdr_latchup (not signed off): 1 passed; not run: ...

Every part finished within its 360 minutes, and none found a marker. The
latch-up part ends its log with::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

=======  =================================  ===========  ==================  =======
part     rules                              started      ran                 markers
=======  =================================  ===========  ==================  =======
extra0   extra, front end                   04:38        9,060 s (151 min)   0
extra1   extra, latch-up LU.a               04:38        1,176 s             0
extra2   extra, latch-up LU.d               04:38        1,361 s             0
extra4   extra, latch-up LU.c and LU.c1     04:38        11,165 s (186 min)  0
extra3   extra, latch-up LU.d1              04:58        1,608 s             0
extra5   extra, back end                    05:01        942 s               0
wells    main, NW and NBL                   05:17        794 s               0
front    main, front end                    05:25        663 s               0
back     main, back end                     05:30        527 s               0
=======  =================================  ===========  ==================  =======

So release 1.2's layout, too, has no marker of any rule of the kit's decks,
LU.c and LU.c1 included. The pin buffers, spare groups and shared ties
brought no latch-up marker.

Release 1.3's layout with a patience of 2
-----------------------------------------

How the run was set. ``signoff run signoff/pdr_eco_latchup.toml -D
layout=FOLDER --only drc --out FOLDER2 -j 4``, started at 11:25 on 21
December, without ``--release``. ``signoff/pdr_eco_latchup.toml`` is the
ECO's configuration, ``signoff/pdr_eco.toml``, with ``patience = 2`` (360
minutes a deck). FOLDER held a copy of the ECO's layout built at commit
a3f18d6 (DEF SHA-256 d078001f...), the same DEF that the release run R1.3
built from commit 2151cc6. It ran beside the release run and the ECO's
other checks.

The run ended at 14:42, after 11,803 s (197 minutes), with::

  PASS  drc          3 of 3 items passed, 11803 s
  SIGNOFF PARTIAL pdr-eco (not signed off): 1 passed; not run: ...

Every part finished within its 360 minutes, and none found a marker. The
latch-up part ends its log with::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

=======  =================================  ===========  ==================  =======
part     rules                              started      ran                 markers
=======  =================================  ===========  ==================  =======
extra0   extra, front end                   11:25        8,919 s (149 min)   0
extra1   extra, latch-up LU.a               11:25        1,139 s             0
extra2   extra, latch-up LU.d               11:25        1,317 s             0
extra4   extra, latch-up LU.c and LU.c1     11:25        11,488 s (191 min)  0
extra3   extra, latch-up LU.d1              11:44        1,397 s             0
extra5   extra, back end                    11:47        755 s               0
wells    main, NW and NBL                   12:00        788 s               0
front    main, front end                    12:08        662 s               0
back     main, back end                     12:19        508 s               0
=======  =================================  ===========  ==================  =======

So release 1.3's layout has no marker of any rule of the kit's decks, LU.c
and LU.c1 included. Its front-end layers are release 1.2's (run record
"Release 1.3", mask layers), and the ECO's rerouted metal brought no marker
of the back-end rules.
