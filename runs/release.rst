Releases 1.0 and 1.0.1
======================

Release 1.0 is the partition of run 27 and the top of run 30, both from RTL 3741184
(``runs/eighth_pass.rst``, ``runs/tenth_pass.rst``). The tag ``v1.0`` marks the commit whose
README names the release. Every run below read the same layouts from the build folder, on the
machine's 15 cores with other runs beside it, so the times are wall times under load.

Sign-off
--------

``make signoff JOBS=14`` ran on a clean clone of commit 77e766c, whose build folder was a link to
the build folder of the layouts. No layout stage ran again; the clone rewrote the top's Liberty
views only.

==================================  ===========  =========================================
step                                wall time    result
==================================  ===========  =========================================
``signoff run lu_column --record``  13 min       SIGNOFF PASS, 27 checks
``signoff run dabola_lu --record``  49 min       SIGNOFF PASS, 28 checks (two drc runs beside it)
own checks, first part              20 min       remote latency, xcheck, scan and shares pass;
                                                 clock budget fails on two plan items
own checks, rest (working tree)     18 min       flat timing and the survivor checkers pass
==================================  ===========  =========================================

.. code-block:: text

   SIGNOFF PASS lu_column: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dabola_lu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS remote_latency: worst remote read 8 cycles, limit 9
   PASS xcheck: no control output unknown in 3853 checked cycles after reset
   PASS scan lu_column: 5 chains flushed
   PASS scan dabola_lu: 17 chains flushed
   PASS physical_shares: hold buffers 4.83% of cell area, SLVT 19.56% of cells
   FAIL clock_budget: 4 misses, first: FAIL tap/clk/slow: 305.7 ps against 290 ps, u_column2 latest
   PASS flat_timing: no negative slack, worst func fast hold 7.9 ps; see build/checks/flat_timing.rpt
   PASS top_checks: 12 runs pass

The clone has no ``../shared/lock`` beside it, so its lock check was not applicable. The make
stopped at the clock budget's failure, and the flat timing check and the survivor checkers were
run afterwards in the working tree at commit 6e26b12, on the same files. The four clock budget
misses are the taps and the top window of both clocks, our own plan items in
``signoff/pending``; every requirement item of the check passes.

Release runs
------------

Each release run (``--release``) had its own ``--out``, in the working tree, where the lock
check compares the locked limits:

=========  ========  ====================  ===========  ======================================
level      commit    command               wall time    verdict
=========  ========  ====================  ===========  ======================================
lu_column  e3f8d77   ``-j 6 --release``    25 min       SIGNOFF PASS, 29 checks
dabola_lu  3cab37c   ``-j 8 --release``    62 min       SIGNOFF PASS, 30 checks
=========  ========  ====================  ===========  ======================================

.. code-block:: text

   SIGNOFF PASS lu_column: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dabola_lu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Between e3f8d77 and the release commit, the partition's RTL, benches, constraints, sign-off
configuration and flow files are unchanged but for two rows of ``signoff/pending`` that carry
no key of the sign-off command. Between 3cab37c and the release commit only documents, records
and the drc window picture changed.

The pending list as it stands holds three rows of our own and none that the sign-off command
reads: the clock plan's taps (296.6 to 305.7 ps against 290 ps), its top window (29.1 ps against
20 ps) and the undecided V10 proof. The release is made with them open.

DRC draws
---------

The sign-off command checks the top's DRC on 420 of its 2,100 windows. Two more draws of the
drc group (``--only drc --seed 1`` and ``--seed 2``, ``-j 4`` each, beside the sign-off run)
passed as the default draw did:

=========  =======  ===========  ==========  ===================================
draw       windows  violations   wall time   markers in stock rules, not judged
=========  =======  ===========  ==========  ===================================
default    420      0            in the run  417,247 in 17 rules
seed 1     420      0            96 min      416,978 in 17 rules
seed 2     420      0            94 min      416,006 in 18 rules
=========  =======  ===========  ==========  ===================================

``runs/dabola_lu_drc_windows.png`` shows the windows of the three draws, drawn by
``$PYTHON_EXE flow/drc_windows.py PNG default=build/signoff/dabola_lu/drc "seed 1=build/signoff/drc_seed1/drc" "seed 2=build/signoff/drc_seed2/drc"``.
Each window is taken as the extent of its clipped layout (about 16 x 20 um with the halo), and
two windows of different draws count as one when their centres lie within 3 um. By that measure
the draws share 189 to 201 windows pairwise and cover about 801 distinct windows, some 38% of
the die. The measure is approximate: within the default draw alone, 16 of the 420 windows fall
within 3 um of another. Every draw weights the strip more than the partitions.

Hand-off
--------

``make handoff HANDOFF_RUN="run 30 (top), run 27 (partition)"`` and ``make check-views`` ran on
the release layouts; their figures are in ``runs/handoff_views.rst``.

Release 1.0 again from a clean clone of v1.0
--------------------------------------------

``make signoff JOBS=8`` ran on a clean clone of the tag ``v1.0`` (commit 0eb5074) in a folder
beside the project's limits, so the lock check ran too, with the build folder of runs 27 and 30.
No layout stage ran again; the clone wrote the top's Liberty views and the hand-off again. It took
79 minutes beside run 31's stages.

.. code-block:: text

   SIGNOFF PASS lu_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dabola_lu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS physical_shares: hold buffers 4.83% of cell area, SLVT 19.56% of cells
   FAIL clock_budget: 4 misses, first: FAIL tap/clk/slow: 305.7 ps against 290 ps, u_column2 latest

The make stopped at the clock budget's four plan misses (taps and top window of both clocks), as
in the first run; flat timing and the survivor checkers were not run again in this clone. Its
sign-off record (``runs/signoff.csv`` of the clone) is the same, figure for figure, as the one
committed from the run of 77e766c, and the figures that release 1.0's README gives match:

=========================  =====================  =====================
top figure                 README of v1.0         clean clone of v1.0
=========================  =====================  =====================
setup at SS                +25.1 ps               +25.1 ps
hold at FF, TT, SS         +7.7, +13.0, +19.3 ps  +7.7, +13.0, +19.3 ps
port skew at SS, func      20.7 ps                20.7 ps
clock slew at TT           47.9 ps                47.9 ps
static IR drop             0.47%                  0.47%
power                      359.9 mW               359.9 mW
mutants, all and control   90%, 80%               90%, 80%
checks passed              28 (lock N/A)          29 (lock passed)
=========================  =====================  =====================

The partition gave 28 checks with the lock check, against 27 without it, and the same figures.

Release 1.0.1
-------------

Release 1.0.1 is the partition of run 27 with the top of run 31 (``runs/eleventh_pass.rst``).
``make signoff`` on a clean clone of commit d2d2af1 gave SIGNOFF PASS at both levels (28 and 29
checks). The own checks, run again there after the scan check's fix (commit 21f0045), pass but for
the taps of the clock plan.

The top's release run (``signoff run signoff/dabola_lu.toml --release -j 6``, its own ``--out``)
ran in the clean clone of commit 21f0045, beside the lock's folder, and took 80 minutes beside
other runs:

.. code-block:: text

   SIGNOFF PASS dabola_lu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0.1 again from a clean clone of v1.0.1
------------------------------------------------

``make -k signoff JOBS=8`` ran on a clean clone of the tag ``v1.0.1`` (commit d0c8d9e) beside the
project's limits, with the build folder of runs 27 and 31. No layout stage ran again. The
sign-off runs took about 85 minutes, part of them beside the top's release run.

.. code-block:: text

   SIGNOFF PASS lu_column: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dabola_lu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS remote_latency: worst remote read 8 cycles, limit 9
   PASS xcheck: no control output unknown in 3853 checked cycles after reset
   PASS scan lu_column: 5 chains flushed
   PASS scan dabola_lu: 17 chains flushed
   PASS physical_shares: hold buffers 4.83% of cell area, SLVT 19.57% of cells
   FAIL clock_budget: 2 misses, first: FAIL tap/clk/slow: 305.7 ps against 290 ps, u_column2 latest
   PASS flat_timing: no negative slack, worst func fast hold 8.2 ps; see build/checks/flat_timing.rpt
   PASS top_checks: 12 runs pass
   PASS lef_views: size, pins and layers of every abstract agree with its GDS and DEF, see build/checks/lef_views.rpt
   PASS liberty_views: every arc within its tolerance, see build/checks/liberty_views.rpt
   PASS flat_netlist_views: the flat netlist gives the figures of the two netlists, see build/checks/flat_netlist_views.rpt

The whole ``make -k signoff`` took 108 minutes. Its sign-off record is the same, figure for figure, as the committed ``runs/signoff.csv`` of the
run of d2d2af1, and the README's figures match:

=========================  =====================  =====================
top figure                 README of v1.0.1       clean clone of v1.0.1
=========================  =====================  =====================
setup at SS                +33.6 ps               +33.6 ps
hold at FF, TT, SS         +4.2, +14.0, +20.6 ps  +4.2, +14.0, +20.6 ps
port skew at SS, func      14.4 ps                14.4 ps
clock slew at TT           47.9 ps                47.9 ps
static IR drop             0.47%                  0.47%
power                      360.0 mW               360.0 mW
mutants, all and control   90%, 80%               90%, 80%
flat hold at SS, FF        +20.6, +8.2 ps         +20.6, +8.2 ps
checks passed              28 and 29              28 and 29
=========================  =====================  =====================

The two clock budget misses are the taps of both clocks, the one item of ``signoff/pending``
that an own check fails.

Not done
--------

- The drc group was drawn again only on run 30. Run 31 changes no cell outline and routes two
  clock nets again, and its own sign-off run's default draw gave 0 violations.
- The partition's release run was not repeated for 1.0.1; its layout, constraints and
  configuration are those of 1.0.
