==============
Sign-off time
==============

A whole ``make signoff`` on a clean clone of commit 7917c7d, started with an empty build folder on another host of
the same kind, ended after 80 minutes in SIGNOFF FAIL. The clock and constraint audits of shift and capture at
SS were still running at their 60-minute time-out, so clocks, sdc, constrained and exceptions ended in error
("openroad had not finished after 60 minutes", timing/shift/SS), and record failed on the four figures that
those audits give. Every other check and every own script passed with the figures of ``signoff-7``. The three
audits at SS start together; the functional one took 29 minutes there.

Why the test modes took longer
==============================

Each audit is one single-threaded OpenROAD session per mode at SS. Its census of what is timed runs a path search
for every ordered pair of clocks, before and after the exceptions. The functional mode has two clocks, four pairs.
Release 1.0's test modes had nine: ``tclk``, a combinational copy of ``tclk`` at each group gate's output, which
served as the group clock's master, and the four group clocks, so 81 pairs. The copies clocked no register, so
their pairs found nothing and still cost a search each. The census also lists each endpoint between two different
clocks, 20,127 in shift and capture against 202 in the functional mode, because the groups are slices of the
layout and functional paths cross between them. Those paths are real in both test modes and stay.

The group clocks are now generated from ``clk`` at each gate output, which is what the copies described: the
gate cell has arcs from its clock pin alone, so the latency is traced from ``clk`` through the gate, and
``tclk`` stops at a generated clock's pin. On release 1.0's layout at SS the shift mode gave the same slack
(hold +22.91 ps, setup +239.18 ps), the same latency through each gate and the same ``tclk`` endpoints (807
captured, 5,191 launched) with either set of clocks. A first version that also stopped ``tclk`` at the gate
outputs by ``set_sense`` lost the group clocks' source latency, and sign-off's slack check failed output hold
by 5.8 ps in shift and capture (run ``audit-1``). It was not kept, but its audit times stand for five clocks.

.. list-table:: Audit times at SS, minutes, on this host unless named
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Run
     - Clocks in the test modes
     - func
     - shift
     - capture
   * - Other host, commit 7917c7d
     - 9
     - 29
     - over 60
     - over 60
   * - ``release-1`` (whole sign-off)
     - 9
     - 16.6
     - 33.4
     - 36.7
   * - ``audit-1`` (timing checks alone, load about 30 on 15 cores)
     - 5
     - 20.5
     - 26.7
     - 27.6
   * - ``signoff-8`` (whole sign-off, load 11 to 37 on 15 cores)
     - 5
     - 25.1
     - 42.2
     - 43.2
   * - ``signoff-9`` (whole sign-off, load 12 to 45 on 15 cores)
     - 5
     - 33.0
     - 76.7
     - 82.0
   * - ``release-2`` (whole sign-off, load 4 to 18 on 15 cores)
     - 5
     - 33.2
     - 70.3
     - 71.8
   * - ``signoff-10`` (release 1.2's ECO layout, whole sign-off, load 10 to 37 on 15 cores)
     - 5
     - 45.0
     - 74.3
     - 77.4

With five clocks the test modes' audits took 1.3 times the functional one in ``audit-1``, 1.7 times in
``signoff-8``, 2.3 and 2.5 times in ``signoff-9`` and 2.1 and 2.2 times in ``release-2``, against 2.0 and 2.2
times in ``release-1``. ``signoff-9`` ran beside the bump sweep and two DRC draws, ``release-2`` on a machine
that was mostly idle after its first half hour, and both took about as long, so the load explains little of
it. Both ran on release 1.1's final layout, where the test modes' audits take 70 to 82 minutes against 42 on
the first grid's layout (``signoff-8``), while the functional audit took 33 minutes on both final-layout runs
and 25 on the first grid's. Why the final layout's test-mode census is slower was not traced. With five clocks
in place of nine the test modes take about as long relative to the functional mode as before, so the change of
the constraints is not shown to save time. The census files of the test modes hold 20,127 and
20,145 endpoints between two clocks, against 202 in the functional mode (the ``start`` rows of each
``audit.tsv``), and 1,551 port checks each, as many as the functional mode. The census between the group clocks
is most of the rest, and it stays, since those paths are timed.

Time-outs
=========

The configuration sets ``patience = 4``, which multiplies every tool's time-out by four, to 240 minutes for
the audits. The longest audit seen with five clocks is 82.0 minutes, capture at SS in ``signoff-9`` beside other
runs, and twice that, 164 minutes, lies within the time-out. The other host ran the functional audit 1.75 times
slower than ``release-1`` did here; the same factor on 82 minutes gives about 144 minutes there, which lies
within the time-out but not twice within it. A host of the kind that slow has not been seen with the final
layout, so this stays open. ``patience =
3`` (180 minutes), which ``signoff-8`` and ``signoff-9`` ran with, would have held twice the longest time
seen then, but not twice ``signoff-9``'s 82 minutes on a slower host. The seconds that the sign-off command
prints after each check are the time since the run started, not the check's own: in ``signoff-9`` every check
but the four audits had ended 39 minutes into the run (ir last, at 2,319 s), and the audits ended at 6,067 s.
The figure of 25 minutes for rtl and ir that this record gave for ``signoff-8`` was read the same way, so it is
the time at which they ended, not their length.

A whole ``make signoff`` took 41 minutes for ``signoff-7`` on an otherwise idle machine, 47 for ``release-1``
beside a CI run, 66 for ``signoff-8`` and 122 for ``signoff-9`` beside other runs here, 104 for the
release run ``release-2`` on a mostly idle machine, and 80 on the other host with the old constraints.

On release 1.2's ECO layout, ``signoff-10`` took 95 minutes for the whole ``make signoff`` with the layouts
already built, beside the bench's mutant runs, DRC draws and the bump sweep. Its audits at SS took 45.0, 74.3 and
77.4 minutes (from each audit script's write to its table's), the test modes 1.7 times the functional one.

