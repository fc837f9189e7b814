Runs
====

Each row is one run of the flow on the full-size block. Timing is setup at
SS (0.63 V, 100 C) with estimated placement parasitics, ideal clocks, 5%
OCV (10% on the SRAMs), 30 ps of setup uncertainty and the scan flops and
clock gates in. Hold, overflow and DRC columns stay empty until a run
reaches clock tree, global route and detailed route. Cell area excludes the
8,219 um2 of SRAM. Rows marked with an RTL commit were run on that commit's
RTL; "working copy" means uncommitted RTL that a later commit took in.

===== ============================ =========== ========== ======== ===== ======== === =========== ===============
Run   Design                       Stage       WNS (ps)   TNS (ns) Hold  Overflow DRC Cells (um2) Utilization
===== ============================ =========== ========== ======== ===== ======== === =========== ===============
1     first RTL, PATHS 48          global      -5,112     -4,150   --    --       --  23,095      56.0 / 60.4 %
2     first RTL, PATHS 48          detailed    -5,136     -3,781   --    --       --  28,098      56.0 / 65 %
3     first RTL, PATHS 32          detailed    -3,275     -2,464   --    --       --  22,281      56.0 / 63 %
4     27c834b, PATHS 32            detailed    +17.6      0        --    --       --  23,360      56.0 / 61 %
5     d72fec9, PATHS 32            detailed    0.0        0        --    --       --  23,631      56.0 / 61 %
5     d72fec9, PATHS 32            clock tree  -14.4      -0.01    +3.2  --       --  24,978      56.0 / 64 %
5     d72fec9, PATHS 32            global      stopped    --       --    1.23 M   --  --          --
6     f1a50ba, PATHS 32            detailed    0.0        0        --    --       --  22,069      56.0 / 58 %
6     f1a50ba, PATHS 32            clock tree  0.0        0        -20.1 --       --  23,846      56.0 / 61 %
6     f1a50ba, PATHS 32            global      -15.5      -0.02    +8.3  0        --  24,001      56.0 / 62 %
6     944fc33, flow e652750        routed      -7.7       -0.01    -6.5  0        1   24,001      56.0 / 62 %
7     7b1416e, flow 463e834        detailed    0.0        0        --    --       --  22,096      55.8 / 58 %
7     7b1416e, flow 463e834        clock tree  -8.4       -0.10    -43.5 --       --  24,316      55.8 / 62 %
7     7b1416e, flow 463e834        global      0.0        0        +9.8  0        --  24,389      55.8 / 62 %
7     7b1416e, flow 463e834        routed      -6.2       --       -4.5  0        0   --          --
7     7b1416e, flow 0014865        final       +4.6       0        +8.9  0        0   24,401      55.8 / 63 %
7     a81e970, clean rebuild       final       +4.6       0        +8.9  0        0   24,401      55.8 / 63 %
ECO 1 ECO tree, a4e21f4            detailed    0.0        0        --    --       --  23,066      57.5 / 60 %
ECO 1 ECO tree, a4e21f4            clock tree  -27.2      -0.30    -76.0 --       --  25,422      57.5 / 64 %
ECO 1 ECO tree, a4e21f4            global      -41.3      -0.50    +9.8  0        --  25,507      57.5 / 65 %
ECO 1 ECO tree, 7194f6b (patch 70) global      -29.3      -0.06    +4.0  0        --  --          --
ECO 1 ECO tree, 9252f48 (patch 80) clock tree  -20.2      -0.24    -49.1 --       --  25,403      57.5 / 64 %
ECO 1 ECO tree, 9252f48 (patch 80) global      -4.0       -0.00    +8.3  0        --  25,483      57.5 / 65 %
ECO 2 ECO tree, a3b2525 (patch 45) detailed    0.0        0        --    --       --  23,145      57.6 / 60 %
ECO 2 ECO tree, a3b2525 (patch 45) clock tree  -40.6      -0.09    -44.2 --       --  25,404      57.6 / 64 %
ECO 2 ECO tree, a3b2525 (patch 45) global      -24.4      -0.07    +7.5  0        --  25,517      57.6 / 65 %
ECO 2 ECO tree, 0305ffb (patch 95) final       +5.4       0        +8.4  0        0   25,376      57.6 / 65 %
ECO 3 ECO tree, 5564a63 (patch 46) clock tree  -19.5      -0.03    -51.4 --       --  --          57.6 / 64 %
ECO 3 ECO tree, 5564a63 (patch 46) global      -8.8       -0.01    +9.6  0        --  --          --
ECO 3 ECO tree, 5564a63 (patch 46) routed ECO  +4.9       0        +0.9  0        --  --          --
ECO 4 ECO tree, a2b7a86 (patch 98) detailed    0.0        0        --    --       --  23,103      57.6 / 60 %
ECO 4 ECO tree, a2b7a86 (patch 98) clock tree  -27.5      -0.03    -51.4 --       --  25,428      57.6 / 64 %
ECO 4 ECO tree, a2b7a86 (patch 98) global      -1.3       -0.00    +6.7  0        --  25,539      57.6 / 65 %
===== ============================ =========== ========== ======== ===== ======== === =========== ===============

Utilization is given at the floorplan (on the netlist after the scan swap)
and after placement. From run 5 on, the clock tree row has propagated
clocks, and its hold column is the worst hold slack at FF in func (shift:
+9.7 ps). Run 5's global route was stopped in its overflow iterations, and
its overflow is that of a single routing pass without them. Run 6's global
route row is after the stage's own repair, with global-route parasitics.
Run 6's routed row is sign-off's timing of the final block, extracted, with
the router's violation count; its hold column is the worst at any corner
(SS). Run 7's clock tree row is after the stage's repair, whose hold repair
stopped short (see its record). Run 7's routed row is the flow's own
timing of the extracted block before the ECO, both corners annotated. Its
final row is sign-off's timing of the signed-off block after the ECOs and
the clock pin repair; its hold column is the worst at any corner (FF). The
clean rebuild row is ``make signoff`` from a clean clone (release 1.0,
``a81e970``), whose final block equals run 7's. The ECO rows are the
mended RTL of the ECO of release 1.0 in the released outline, with the
released flow. From the patch 70 row on, global route repairs every
violating endpoint (the ECO's flow patch 70), and in the patch 80 rows the
tree repair stage first moves tree buffers whose far loads lie more than
65 um away (flow patch 80). ECO 2 is the same flow on the RTL with patch
45 as well, every stage run again since the synthesis input changed. Its
final row is sign-off's timing of the final block (``--only
timing,layout,decks``); its hold column is the worst at any corner. ECO 3
is the RTL with patch 46 and flow patches 96 and 97, from synthesis; its
routed ECO row is the flow's own extracted timing after ``8_1_eco``, where
the run was stopped. ECO 4 is the same RTL from synthesis again on a slower
machine, with flow patch 98 from the clock tree on. The records below explain
the runs that decided something.

.. toctree::

   paths_setting
   placement_first_rtl
   placement_timing_fixed
   bench_coverage_mutants
   clock_tree
   global_route_scan_order
   route_run6
   route_run7
   release_rebuild
   eco_release1_bench
   eco_release1_layout
   eco_release1_layout2
   eco_release1_layout3
   router_memory
