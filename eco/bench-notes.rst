Quiesce cases of the bench
==========================

Text for the specification's Bench runs section, release 1.2. The bench patch adds no run. Each quiesce case
joins an existing run and follows that run's earlier cases, so that those run as before. The one earlier case
that changes is in the ``registers`` run: 0x018 is now CONTROL, so the unmapped addresses read back are
0x01C, 0x028, 0x02C, 0x03C, 0x068 and 0xFFC, and IRQ_ENABLE keeps four bits (a write of 0xFFFF_FFFA reads
0xA).

One check holds in every run. From the seventh ``clk`` edge after the ``pclk`` edge at which a CONTROL
write's ``apb_pready`` rises, ``host_ready`` must read low for as long as the bench expects QUIESCE in the core.
The bench expects QUIESCE from every CONTROL write that ends without ``apb_pslverr`` and sets bit 0, until a
write clears it or ``rst_n`` falls. Every STATUS read of a quiesce case follows three rules. Bit 4 may read 1
only when the scoreboard holds no descriptor and every accepted enqueue has left exactly once. Once it has read
1, it must stay 1 while QUIESCE is held and bit 0 reads 1. It must read 1 when the read starts 31 ``clk``
cycles after both the last descriptor's exit and the seventh edge (seven cycles of QUIESCE, five for the
counters and two ``pclk`` cycles).

.. list-table:: Quiesce cases
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Case and what it checks
   * - ``registers``
     - CONTROL reset value, a write of 0xFFFF_FFFE, and bits 31:1 reading 0. QUIESCE set on an idle intake at
       eight phases of ``clk`` against ``pclk``, with ``host_ready`` low from the seventh edge (figure
       ``quiesce_ready_low_edges``), CONTROL read back three ``pclk`` cycles after the write, and after the
       clearing write ``host_ready`` high from the seventh edge and CONTROL and STATUS bit 4 reading 0 three
       ``pclk`` cycles after it. IRQ_STATUS bit 3 set when STATUS bit 4 rises, ``apb_irq`` following IRQ_ENABLE
       bit 3, write-1-to-clear, and a second write of 1 that changes nothing. A beat offered at each edge from the
       3rd to the 11th after a setting write, taken or held until the clear and then taken by the seventh edge,
       and a beat offered at each edge from the 3rd to the 11th after a clearing write, taken by the later of its
       own edge and the seventh. A beat taken in the last cycles before ``host_ready`` falls and then held by ``tx_ready``
       low, over 32 phases, with STATUS bit 4 and IRQ_STATUS bit 3 staying 0 until it has left, so that
       QUIESCED cannot rise before the beat reaches the counters (model counterexample M5). Beats to four idle
       destinations offered after STATUS bit 4 reads 1, which stay out while no connect request leaves and bit
       4 stays 1 (M6). Sixteen beats held through QUIESCE, taken in sixteen consecutive cycles after the clear.
   * - ``workload``
     - QUIESCE set and cleared on the idle block ahead of the intake window, so that the intake and flush
       figures are measured with QUIESCE clear after a clear. At the end of the run, QUIESCE written in the
       middle of a storm over 64 destinations with six descriptors each, half acknowledged and half torn down
       back to back with late acknowledgments, while beats to 16 further destinations are offered in every
       cycle. STATUS is read throughout the storm. Then sixteen held beats at the full rate after the clear.
   * - ``retry``
     - TIMEOUT 8, PRESCALE 3 and MAX_RETRY 1, destinations that never answer with chains of 4 and up to 48,
       QUIESCE set while the longest chain's beats are still offered. STATUS bit 4 must read 1 within the bound
       of Time to QUIESCED, from the sixth edge, plus two ``pclk`` cycles (figure
       ``quiesce_unanswered_cycles``), and every descriptor must leave on completion with status 8'hF0 (M7).
       Then transport work after QUIESCED with every chain empty (design review, Q1): a retryable error on a
       connected context and its answered reconnect, late acknowledgments, a fatal error on a connected
       context, and a retryable error whose reconnect is not answered, its timeout's reconnect and a fatal error.
       STATUS bit 4 stays 1 and IRQ_STATUS bit 3 is not set again.
   * - ``core_reset``
     - ``rst_n`` alone while quiesced and drained, and again in mid-drain with a drain to TX stalled and a
       chain connecting. While the core is in reset, CONTROL and STATUS bit 4 read 0 and a CONTROL write ends
       with ``apb_pslverr``. The first access after release is a CONTROL write, and every CONTROL write up to
       250 cycles after release must end with ``apb_pslverr``, including those made while STATUS shows the core
       alive and not ready (design review, Q10). A beat offered from the release is taken once the core is
       configured, with QUIESCE clear. No interrupt cause is raised, and no discarded descriptor leaves. Then a
       CONTROL write setting QUIESCE with ``rst_n`` falling from 62 ns before to 3 ns after the edge at which
       its ``apb_pready`` would rise, eight times. Either outcome is allowed, and QUIESCE must be clear after the
       reset with no cause raised.
   * - ``apb_reset``
     - ``presetn`` alone while quiesced and drained, with a beat held. The first access after release is a
       CONTROL write of 0, which must end with ``apb_pslverr`` and leave QUIESCE set. STATUS bit 4 reads 1 in
       the first read that shows the core alive, CONTROL reads 1, IRQ_STATUS bit 3 stays 0, and after the
       configuration is written again (design review, Q3) the beat is still held until QUIESCE is cleared.
       Then ``presetn`` alone in mid-drain, with a chain connecting. The core stays quiesced, and when the chain
       drains after the configuration write, STATUS bit 4 rises and sets IRQ_STATUS bit 3. With QUIESCE clear,
       a CONTROL write of 1 as the first access after release must end with ``apb_pslverr`` and set nothing.
       Last, CONTROL writes whose access phase has begun when ``presetn`` falls never complete, and neither the
       one that would set QUIESCE nor the one that would clear it has an effect.
   * - ``random``
     - After the earlier random traffic, QUIESCE set during random traffic with random readies and answers,
       STATUS read until quiesced and for about 30 reads more while transport work goes on, then cleared, and
       the traffic drained with every counter checked.

Two figures join the Figures table:

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Figure
     - Definition
     - Goal
   * - ``FIGURE quiesce_ready_low_edges``
     - ``registers`` run. The latest, over eight phases, of the ``clk`` edge at which ``host_ready`` falls
       after a CONTROL write sets QUIESCE on an idle intake, counting the first edge after the ``pclk`` edge
       at which ``apb_pready`` rises as edge 1
     - at most 7, checked
   * - ``FIGURE quiesce_unanswered_cycles``
     - ``retry`` run. Core cycles from the sixth edge after the setting write's ``apb_pready`` to the last
       descriptor's completion, with destinations that never answer
     - within the bound of Time to QUIESCED, checked
