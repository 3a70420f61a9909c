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
   * - ``signoff-8`` (whole sign-off)
     - 5
     - see below
     - see below
     - see below

Time-outs
=========

The configuration sets ``patience = 2``, which doubles every tool's time-out, 60 minutes for the audits. The
longest audit seen with five clocks is 27.6 minutes on this host. The other host ran the functional audit 1.75
times slower than ``release-1`` did here, which puts the test modes' audits at about 48 minutes there, and
twice that lies within the 120 minutes that now apply. The longest other checks here took 18 to 19 minutes (rtl
and ir).
