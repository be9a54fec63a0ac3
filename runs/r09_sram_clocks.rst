Run 09: SRAM clock order in the clock tree
==========================================

The plan wants no SRAM clocked after the flops that capture its read data. In
run 08, with sign-off's parasitics at the slow corner, 10 of 13 macros were
clocked after their first capture flop, by up to 0.151 ns. The tree builder
balances a macro clock pin with the registers, and routing then left the
macros, which sit at the ends of long leaf wires, slightly late. The SRAM read
paths start with 6.3 to 6.9 ns of clock-to-output, so the difference comes
straight off their slack. Three different fixes were tried in the clock tree
stage. ``scripts/report_sram_paths.py`` gives each macro's lead (first capture
flop's clock arrival less the macro's) and its worst read-path setup slack.

Attempt 1: latency goals built as skew
--------------------------------------

Each macro clock pin got a clock latency goal 0.15 ns early before the tree was
built, and the tree builder built it as skew. The whole flow and a whole
sign-off ran from a clean checkout at commit b880ba0. Every macro then led its
capture flops by 0.084 to 0.187 ns, and the worst read path rose from +0.586 to
+0.708 ns.

.. list-table:: Sign-off parasitics, slow corner, func
   :header-rows: 1

   * - Macro
     - Lead, run 08 (ns)
     - Read slack, run 08 (ns)
     - Lead, attempt 1 (ns)
     - Read slack, attempt 1 (ns)
   * - ``u_front_end_a.u_ring.g_macro[0].u_ring``
     - -0.132
     - +0.586
     - +0.141
     - +0.897
   * - ``u_front_end_a.u_ring.g_macro[1].u_ring``
     - -0.144
     - +0.939
     - +0.141
     - +0.919
   * - ``u_front_end_b.u_ring.g_macro[0].u_ring``
     - -0.151
     - +0.782
     - +0.084
     - +0.855
   * - ``u_front_end_b.u_ring.g_macro[1].u_ring``
     - -0.065
     - +0.812
     - +0.107
     - +0.708
   * - ``u_front_end_c.u_ring.g_macro[0].u_ring``
     - -0.022
     - +0.774
     - +0.137
     - +0.900
   * - ``u_front_end_c.u_ring.g_macro[1].u_ring``
     - -0.020
     - +0.841
     - +0.139
     - +0.953
   * - ``u_histogram_a.u_charge``
     - -0.004
     - +0.786
     - +0.187
     - +0.876
   * - ``u_histogram_a.u_count``
     - +0.014
     - +0.904
     - +0.163
     - +0.963
   * - ``u_histogram_b.u_charge``
     - -0.034
     - +0.731
     - +0.144
     - +0.883
   * - ``u_histogram_b.u_count``
     - -0.021
     - +1.110
     - +0.088
     - +1.085
   * - ``u_histogram_c.u_charge``
     - +0.032
     - +0.849
     - +0.159
     - +1.104
   * - ``u_histogram_c.u_count``
     - +0.030
     - +0.976
     - +0.140
     - +1.202
   * - ``u_pulse_queue.u_store``
     - -0.020
     - +2.037
     - +0.171
     - +2.162

Sign-off passed every check but the record, whose power figure moved::

    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 69.104, recorded as 64.509 (within 1.29)
    figures: power_mw=69.104 setup_slack_ns=0.71507 hold_slack_ns=0.073382

The own clock check failed::

    func     slow_1p08V_125C      6905      2.973     2.371   0.602
    error: func slow_1p08V_125C: skew 0.602 ns between
      u_core.u_front_end_c.u_ring.g_macro[1].u_ring.rdata[21]$_DFF_P_/CLK and
      u_core.u_histogram_b.u_count.u_macro/B_CLK over 0.6 ns

The goals make the macros the earliest sinks of the tree, 0.126 ns ahead of
the earliest register, so the skew over registers and macros rose from 0.544
to 0.602 ns. To reach the goals the builder also resized the whole tree. It
used 1,048 ``sg13g2_buf_8`` and 228 ``sg13g2_buf_16`` in place of 517 and 83,
and clock power at the workload rose from 12.5 to 17.1 mW (64.5 to 69.1 mW in
all). Other goals did not settle it. Judged after routing with the flow's
extraction, a goal of 0.12 ns left one macro 0.035 ns late with a skew of 0.622
ns, 0.14 ns gave leads of 0.044 to 0.122 ns and a skew of 0.588 ns, and 0.17 ns
a skew of 0.598 ns. The flow's extraction read the 0.15 ns tree at 0.587 ns,
15 ps under sign-off's, so 0.14 ns leaves no margin either. Goals on the read
ports alone (A_CLK, 0.12 ns) left six macros late, since the two ports of a
two-port macro share a leaf net. A goal of 0.10 ns was judged at the tree only,
where it took 1,582 clock buffers against 1,323.

Attempt 2: pins moved up the tree
---------------------------------

The tree was built balanced, and each macro clock pin then moved one buffer up
at a time, onto its leaf driver's input net, until it led its first capture
flop by 0.12 ns, using only nets with room under the fanout limit of 8. Two of
19 pins found no room and stayed up to 0.2 ns late, and a step of one buffer
(about 0.15 ns at the slow corner) took others 0.31 ns ahead. The macro pins
also loaded the upper nets, and setup after the tree's repair fell from +0.523
to +0.398 ns (placement estimate). It was not routed.

Attempt 3: a buffer for each macro clock pin
--------------------------------------------

Each macro clock pin got an ``sg13g2_buf_8`` of its own beside it, hung on the
ancestor net of its leaf that came closest to 0.12 ns ahead, again among nets
with room. The full nets between the levels left only coarse choices, and
pins came out 0.15 to 0.67 ns ahead. Setup after repair fell to +0.113 ns,
mostly on the write paths into the two-port macros, whose write port was
clocked early as well. It was not routed.

Outcome
-------

Only attempt 1 met the order, and it broke the skew limit of 0.6 ns and cost
4.6 mW of clock power. Its skew and leads move unevenly with the goal, so no
goal was found that meets both. The flow keeps the balanced tree of run 08, and
``signoff/pending`` keeps the SRAM clock order open with its figure. The order costs no timing: the worst
SRAM read path has +0.586 ns and every setup and hold check passes.
