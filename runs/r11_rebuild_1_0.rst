Run 11: release 1.0 rebuilt from its commit
===========================================

A metal-only ECO starts from the database of the release that it changes, so a
release must rebuild from its commit alone. ``scripts/rebuild_release.sh``
does that in one command::

   bash scripts/rebuild_release.sh 39a83a4 /var/cache/pdl_r10 8

It clones the repository into a folder of its own, checks out the commit, links
an empty build folder to it and runs that commit's ``make handoff``, which
builds every stage from synthesis to the filled GDS and writes the hand-off
views. Release 1.0's commit has no copy of the script, and needs none. The
rebuild took 12 minutes on 8 threads, the thread count of run 10.

The rebuilt database equals run 10's. The flow's final report is the same line
for line, and every hand-off view but the GDS has the same SHA-256 sum:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Rebuild
   * - Standard cells in the final DEF
     - 48,248
     - 48,248
   * - Standard-cell area (um2)
     - 844,376.4
     - 844,376.4
   * - Die area (um2)
     - 8,447,161
     - 8,447,161
   * - Setup slack, slow / fast corner (ns, flow extraction)
     - +0.549 / +3.338
     - +0.549 / +3.338
   * - Hold slack, slow / fast corner (ns, flow extraction)
     - +0.272 / +0.084
     - +0.272 / +0.084
   * - Router DRC markers, wiring faults, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - ``6_final.def``, ``6_final.v``, ``1_synth.v``
     - reference
     - same SHA-256
   * - LEF, Liberty and SPEF at three corners, netlist, SDC (MANIFEST)
     - reference
     - same SHA-256
   * - GDS
     - reference
     - same records, apart from the dates

The two GDS files differ only in the dates that the stream writer put into the
library and cell headers, which ``scripts/compare_gds.py`` leaves out when it
compares them record by record (21,390,606 records each). It was seen to fail on
release 1.0's GDS against the 1.1 layout, and on a stream cut short. From
release 1.1 on, the GDS is written without dates, so a rebuilt release has the
same bytes and the manifest compares it directly.

Not run on the rebuild: sign-off and the own checks, since every file they read
but the GDS dates equals run 10's.
