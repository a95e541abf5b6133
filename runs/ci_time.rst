CI wall time
============

``make ci`` runs ``tests/ci.sh``, whose jobs run side by side on the 15 cores of the development
machine from a clean checkout with an empty HOME and an empty build folder. The aim is 20
minutes. A dry run of commit 4fabb40 took 29 minutes with four jobs of four threads each, beside
a full sign-off run of the top. We read where that time went from the logs and file dates that
``signoff`` leaves under each ``--out`` folder and from the flow's ``.time`` files, timed the long
pieces again on three threads or fewer, and rebalanced the jobs. No run, mutant or check was
dropped, and no bench or configuration file changed.

Dry run of commit 4fabb40
-------------------------

Four jobs of four threads each (``-j 4``, ``FLOW_THREADS=4``, top coverage ``-j 2``):

==================  ========================================================  =======
job                 piece                                                     seconds
==================  ========================================================  =======
function-dabola_lu  design                                                    5
function-dabola_lu  bench: Verilator 15, C++ 30, 11 runs 37                   87
function-dabola_lu  mutants set-up: Yosys 27 and 130, bench build 109, runs   249
function-dabola_lu  mutants: 52 mutants, their runs and proofs                1,476
function-dabola_lu  whole job                                                 1,727
function-lu_column  design                                                    5
function-lu_column  bench: Verilator 14, C++ 34, 8 runs 68                    121
function-lu_column  coverage: two bench builds (87 and 19) and their runs     183
function-lu_column  mutants set-up: Yosys, two bench builds, baseline runs    210
function-lu_column  mutants: 53 mutants, their runs and proofs                403
function-lu_column  whole job, checks side by side                            615
flow                partition synthesis                                       131
flow                floorplan, scan insertion, power grid                     60
flow                global placement                                          590
flow                scan stitching                                            82
flow                detailed placement                                        157
flow                floorplan check                                           5
flow                scan shift check                                          65
flow                early run of the partition                                74
flow                partition views                                           45
flow                top synthesis                                             85
flow                early run of the top                                      46
flow                whole job                                                 1,345
checks              vectors, remote read, four-state                          50
checks              top coverage                                              141
checks              whole job                                                 192
==================  ========================================================  =======

The top's mutants set the wall time. Its 52 mutants are the 50 drawn and two more that replace
one proved equivalent and one set aside. Most first get a proof attempt in Yosys-ABC, cut at 20
CPU seconds, and then the bench runs until one run fails. Each of the 12 mutants that hang the
bench ends at the 27 s CPU limit, and each of the nine survivors runs all 11 runs and then one or
two property proofs of about 96 s each. The job kept four slots while 11 cores stood idle for its
last 6 minutes, after the other three jobs had ended. The flow was the next longest, with every
step after detailed placement in series.

Pieces timed again
------------------

These runs are of commit 5e6c2b2, whose RTL, benches and sign-off configuration equal
4fabb40's. Each ran alone within three threads, while other work kept the load at 8 to 14:

==================================================  ========  =======  ===========
piece                                               threads   seconds  CPU seconds
==================================================  ========  =======  ===========
top function (lock, design, bench, mutants)         ``-j 3``  1,780    3,600
partition function (with coverage)                  ``-j 3``  569      1,360
checks, with top coverage                           ``-j 3``  143      210
partition synthesis, beside top synthesis (77 s)    1 each    95
floorplan, scan insertion, power grid               3         40
global placement                                    1         467      466
global placement                                    3         397      585
scan stitching                                      3         49
detailed placement                                  3         96
floorplan check, partition views                    1         5, 48
early run of the partition                          ``-j 2``  110
early run of the top                                ``-j 2``  66
scan shift check                                    3 cores   56
==================================================  ========  =======  ===========

The top's mutants kept all three slots busy from the first mutant (163 s) until the last one
started (1,514 s), which is 4,050 slot seconds. The last mutant, number 109, is a survivor and
took 264 s on its own. With a core for each slot, the job should take about
163 + 4,050 / j + 264 seconds: 1,440 at ``-j 4``, 934 at ``-j 8`` and 832 at ``-j 10``. The dry
run's 1,727 s at ``-j 4`` was slower than this, because it shared the machine with a sign-off
run. Global placement is mostly serial: 3 threads save 70 s against one thread and spend 119 CPU
seconds more, so 4 threads should take about 388 s and 8 about 375 s.

Schedule
--------

``tests/ci.sh`` of commit b83f7f6 starts the longest job first and gives each job the cores that keep it
shorter than the top's mutants. A job may wait for others: ``after`` where it reads their
results, and ``behind`` where it takes over their cores.

==================  ===========================================  ===========  =========
job                 steps                                        threads      projected
==================  ===========================================  ===========  =========
function-dabola_lu  lock, design, bench, mutants                 ``-j 10``    0-830
flow                partition synthesis to detailed placement    4            0-675
flow                floorplan check                              1
synth-dabola_lu     top synthesis                                1            0-80
checks              vectors, remote read, four-state, coverage   ``-j 3``     0-145
function-lu_column  lock, design, bench, mutants, coverage       ``-j 3``     145-715
scan                scan shift check                             4 at most    675-730
early-lu_column     early run of the partition                   ``-j 2``     675-785
early-dabola_lu     partition views, early run of the top        1, ``-j 2``  675-790
==================  ===========================================  ===========  =========

The partition's function runs behind the checks. The scan check and both early runs run after
the flow, and the top's early run also after its synthesis.

The top's synthesis reads the partition as a black box, so it no longer waits for the views.
The views stay the only target after placement that walks the partition's stages in make,
because two makes that rewrite the same input hashes at once could start a stage again. The flow
keeps four threads, so its placement matches earlier CI runs of the same sources. Eight would
save about 13 s on a path that is not the longest.

The projected wall time of ``make ci`` is about 830 s (14 minutes), set by the top's mutants,
with the flow's last job about 40 s earlier. Threads add up to 14 for most of the run. They
exceed 15 only for short spells, while the benches are built in the first two minutes and when
the jobs after placement start.

Full run of commit f3c9550
--------------------------

``time .ci/run`` on a clean clone of commit f3c9550, with an empty HOME and an empty build
folder, passed 9 of 9 jobs in 1,359 s (22 min 39 s). The machine was not free: the top's full
sign-off run (drc and mutants on eight threads) ran beside it throughout, and two drc runs on
three threads each for its first 12 minutes (load average 27 on 15 cores at its peak). The
partition's random-start and ``pair_ready`` checks, added after the projection, run as a job of
their own.

==================  ==========  ========
job                 start (s)   seconds
==================  ==========  ========
checks              0           243
random-start        0           87
synth-dabola_lu     0           115
function-dabola_lu  0           1,084
flow                0           1,242
function-lu_column  246         952
scan                1,242       63
early-lu_column     1,242       117
early-dabola_lu     1,242       111
==================  ==========  ========

The flow job's placement, not the top's mutants, set the wall time under that load.

CI's own run of commit 488e6ed, on a clean checkout with an empty HOME, passed in 880 s (14 min
40 s) by CI's record, within the 20-minute aim. Its job times were not kept. Since then the
random-start job also runs ``make check-top-checks`` (a Verilator build of the top bench with
the survivor checkers on three threads, about 3.5 minutes, and its twelve runs), which was not
timed inside CI.

CI's own run of commit 0eb5074 (tag ``v1.0``), with ``make check-top-checks`` in the random-start
job, passed in 697 s (11 min 37 s) by CI's record. CI keeps the output of failed runs only, so
the time of that target inside the run is not known; the whole run stayed within the aim.
CI's own run of commit aa368a6 passed in 1,076 s (17 min 56 s) by CI's record.

From commit bf01624 the random-start job also runs the walker's done checker on both benches
(``make check-walker-done``, ``check-walker-done-v11`` and ``check-walker-done-fails``). Alone,
beside a layout run, they took about 6.5 minutes (the top bench's Verilator build 340 s, the
partition's 43 s, and 26 runs in about 30 s) and 40 s for the failing case. The job's other
steps take about 5 minutes, so it should stay shorter than the top's mutants.

The random-start job then runs ``make check-mixed-frames``, ``check-mixed-frames-fails``,
``check-vector-mutants``, ``check-need-fails`` and ``check-indep-fails`` on the top build of
``check-top-checks`` and the partition build of ``check-walker-done-v11``, so they add no
Verilator build. Beside another bench build and a layout run, the five took 20 s
together with both builds in place.
``check-order-fails`` follows them on the same top build. Alone, with the build in place, it
took 3 s.

Not measured
------------

- ``make ci`` with the new schedule on a free machine of our own, and the job times of CI's run.
- The top's mutants at ``-j 10``. The projection assumes that signoff hands out mutants in
  number order, as it did at ``-j 3`` and ``-j 4``, and that every slot has a core.
- Global placement on four and eight threads, which is projected from one and three. The signed-off
  partition's global placement took 341 s on eight threads.
- Memory. The top's proof set-up peaks at 1.6 GB in Yosys. The memory of ten mutant slots beside
  a detailed route was not sampled.
- CPU seconds come from sampling the process tree every half second, so short processes are
  undercounted.
