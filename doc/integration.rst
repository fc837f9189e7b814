Integration
===========

This page tells you, as the owner of the dock chip's top level, how to
place, connect, time and power ``transport_switch``, the five-port
transport switch of Portsoy-RTR. The block is hardened on ASAP7 and
handed over as the views that ``make views`` builds from the final routed
block into ``build/views/``. What the block does at its pins is specified in
:doc:`interface`, and how it is built in :doc:`specification`.

Every figure on this page names the run that gave it, which is run 7. Its
final block, repaired where the tree builder had dropped one clock pin, is
the block of release 1.0, and its sign-off in both modes at SS, TT and FF
ended in ``SIGNOFF PASS``.

Views
-----

``make views`` writes every view from ``build/flow/9_final.*``, and
``make views-check`` checks them (see Checks of the views below). The
abstract, the timing models, the constraints and the layout note of run 7
are also committed under ``views/``, and sign-off rebuilds and compares
them. The layout, the parasitics and the netlists are not committed, so
you build them with ``make views``.

============ ========================================== ===================================================
View         File under ``build/views/``                Written by
============ ========================================== ===================================================
Layout       ``gds/transport_switch.gds``               the flow's stream of the final block, copied
Layout note  ``gds/transport_switch.gds.txt``           ``flow/lib/view_gds.py``: the memory cells to merge
Abstract     ``lef/transport_switch.lef``               ``flow/lib/view_lef.tcl`` (``write_abstract_lef``)
Timing       ``lib/transport_switch_MODE_CORNER.lib``   ``flow/lib/view_liberty.tcl`` (``write_timing_model``),
                                                        one session for each of func and shift at SS, TT, FF
Netlist      ``verilog/transport_switch.v``             ``flow/lib/view_netlist.tcl`` (``write_verilog``),
             and ``transport_switch_supplies.v``        without and with supply pins, fill cells left out
Parasitics   ``spef/transport_switch.spef``             the flow's extraction of the final block, with a note
Constraints  ``sdc/transport_switch_MODE.sdc``          ``flow/lib/view_sdc.tcl`` (``write_sdc``)
============ ========================================== ===================================================

The kit has one set of extraction rules, so the one SPEF serves every
corner. The constraints are plain SDC and read no script, so you can read
them in any timer. Each generated text file says on its first line that it
is generated and by which script. The GDS can carry no such line, so its
note stands beside it.

Outline and pins
----------------

The die is 232.254 um wide and 233.28 um high, with the core 2.16 um inside
it on every side (run 7). Signal pins sit on the die edge, on M4 on the west
and east edges and on M5 on the north and south edges, one pin on each
routing track (48 nm pitch). The two tracks on each side of a clock pin are
left free, because the clock roots are routed with double spacing. Each
signal pin is 24 nm wide and 84 nm deep.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 20 34

   * - Pins
     - Side
     - Layer
     - Span (um)
     - Order
   * - ``lane_up_``
     - north
     - M5
     - x 111.08 to 125.53
     - from ``rx_valid`` at the west end
   * - ``lane_down0_``
     - south
     - M5
     - x 72.88 to 87.32
     - from ``rx_valid`` at the west end
   * - ``lane_down1_``
     - south
     - M5
     - x 138.16 to 152.60
     - from ``rx_valid`` at the east end
   * - ``tunnel_``
     - east
     - M4
     - y 137.63 to 152.08
     - from ``rx_valid`` at the north end
   * - ``dp_``
     - east
     - M4
     - y 20.94 to 35.39
     - from ``rx_valid`` at the north end
   * - register port, resets, ``scan_out``, ``scan_en``, ``test_mode``, ``mgmt_clk``
     - west
     - M4
     - y 114.20 to 119.05
     - as placed by the pin placer
   * - ``scan_in``, six ``reg_`` pins, ``core_clk``
     - west
     - M4
     - y 179.92 to 181.07
     - ``scan_in``, then the ``reg_`` pins, ``core_clk`` at the north end
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 11 straps each
     - see Power

Each data port has 302 pins, in this order from its first pin: ``rx_valid``,
``rx_first``, ``rx_last``, ``rx_charge_hopid[0:5]``, ``rx_charge_shared``,
``rx_data[0:127]``, ``credit_rx_count``, ``credit_rx_hopid``,
``credit_rx_shared``, ``credit_rx_valid``, ``credit_tx_count``,
``credit_tx_hopid``, ``credit_tx_shared``, ``credit_tx_valid``, ``active``,
``tx_ready``, ``tx_valid``, ``tx_first``, ``tx_last``,
``tx_charge_hopid[0:5]``, ``tx_charge_shared`` and ``tx_data[0:127]``, each
bus from bit 0. The west edge has 121 pins. Run 7 has 1,631 signal pins and
the two supply pins, and the abstract gives the position of each.

The abstract obstructs M1 to M7 over the whole block, so that no top-level
wire runs over it on the signal layers. It obstructs M8 where the block's
own horizontal supply straps are, and leaves M9 free but for the supply
pins. Approach each pin from outside the die edge on its own layer.

Clocks
------

``core_clk`` (943.4 ps in func) and ``mgmt_clk`` (5 ns) are asynchronous to
each other. In shift both run at 10 ns from the tester. Each has its own
tree inside the block, built from its west-edge pin with LVT buffers. The
memories are clocked from the leaves of the register tree, each through a
buffer beside its clock pin.

The port budgets count from the mean clock arrival at the block's
registers, measured from the clock pin with extracted wires. The table
gives that mean, as the header of each view SDC states it, and the arrivals
at the registers on port paths and at the memories, from ``make
clock-report``. All of them are from run 7's final block.

======== ====== =============== ======================= ===================
Clock    Corner Mean at the     Port registers          Memories, mean
                registers (ps)  (ps, least to most)     (ps)
======== ====== =============== ======================= ===================
core_clk SS     388.2           367.4 to 409.0          431.2
core_clk TT     298.4           282.7 to 317.7          332.7
core_clk FF     247.4           234.3 to 266.3          276.7
mgmt_clk SS     89.5            85.5 to 92.4            none
mgmt_clk TT     65.3            63.0 to 67.9            none
mgmt_clk FF     51.7            49.9 to 54.2            none
======== ====== =============== ======================= ===================

The port registers of ``core_clk`` lie within 28.1 ps of their own mean at
SS, 21.7 ps at TT and 18.5 ps at FF, against the bound of 47.2 ps (5% of the
period), and those of ``mgmt_clk`` within 4.2, 2.5 and 2.4 ps (run 7). The
timing models give the least and greatest arrival at the block's registers
as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each
clock pin. Balance your tree to the block's mean: a clock edge at the
block's pin reaches its registers that much later.

Port budgets
------------

The budgets are the specification's. Each port's input and output delay is
set against its clock's mean arrival at the registers, so a budget of 380 ps
means that the data must be at the pin 380 ps after the clock edge has
reached the block's registers, and leaves the other 563.4 ps of the period
to the block. The block assumes a ``BUFx2_ASAP7_75t_L`` driving each input
and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
     - Shift (ps)
   * - ``lane_up_``, ``lane_down0_``, ``lane_down1_``
     - core_clk
     - 380 / 0
     - 380 / 0
     - 3,000 / 0
   * - ``tunnel_``, ``dp_``
     - core_clk
     - 470 / 0
     - 470 / 0
     - 3,000 / 0
   * - ``reg_``
     - mgmt_clk
     - 2,200 / 0
     - 2,200 / 0
     - 3,000 / 0
   * - ``core_rst_n``
     - core_clk
     - 380 / 0
     - none
     - 3,000 / 0
   * - ``mgmt_rst_n``, ``scan_in[0]``
     - mgmt_clk
     - 380 / 0
     - none
     - 3,000 / 0
   * - ``scan_in[15:1]``, ``scan_en``, ``test_mode``
     - core_clk
     - 380 / 0
     - none
     - 3,000 / 0
   * - ``scan_out``
     - core_clk
     - none
     - 380 / 0
     - 3,000 / 0

Every path between the two clocks is bounded to one core period (943.4 ps)
in func and to 5 ns in shift, with no hold check, as the register port's
crossings are synchronized inside the block. In func ``scan_en`` and
``test_mode`` are held at 0 by case analysis, and in shift at 1.

The timing models state each port against the edge at the block's clock
pin, with no port driver, no clock uncertainty and no on-chip variation.
Your timer adds the uncertainty and the derates. The tables give the worst
arcs of each group in func (run 7). A setup or hold figure is the time
before or after the clock edge at the block's pin at which the data must be
stable. Clock-to-output is at 10 fF.

================ ================ ================ ================
Inputs           SS setup / hold  TT setup / hold  FF setup / hold
                 (ps)             (ps)             (ps)
================ ================ ================ ================
lane adapters    58.9 / 249.3     -1.0 / 205.7     -30.2 / 181.8
tunnel, dp       -1.5 / 243.1     -30.6 / 201.8    -45.1 / 179.6
``reg_``         134.9 / 2.1      87.4 / 4.5       62.8 / 9.4
``core_rst_n``   -134.5 / 190.1   -131.7 / 171.4   -127.5 / 159.1
``mgmt_rst_n``   49.1 / -18.4     29.0 / -4.4      17.6 / -1.8
``scan_in``      34.5 / 294.2     22.4 / 229.8     15.5 / 192.7
================ ================ ================ ================

================ ================ ================ ================
Outputs          SS clock to      TT clock to      FF clock to
                 output (ps)      output (ps)      output (ps)
================ ================ ================ ================
lane adapters    508.3 to 730.4   384.8 to 566.3   313.9 to 475.3
tunnel, dp       507.2 to 647.1   382.0 to 502.7   311.0 to 421.0
``reg_``         189.3 to 228.5   134.4 to 155.6   103.0 to 117.1
``scan_out``     523.0 to 691.6   396.5 to 514.6   323.9 to 426.5
================ ================ ================ ================

``make views-check`` holds every port of each model to the block's own
timing at its corner, without derates. Inputs agree within 1 ps. Outputs
need care in two ways (run 7):

- An output's model gives one clock-to-output arc for each edge, taken from
  the block's late path, so it shows up to 37.5 ps (SS), 27.4 ps (TT) and
  21.9 ps (FF) more hold slack at an output than the block has. Keep that
  much hold margin at the block's outputs, or time hold with the netlist
  and the SPEF.
- The model gives each output a pin capacitance, which your timer adds to
  the load, so its clock-to-output reads up to 14.0 ps later than the
  block's (SS). That errs on the safe side for setup.

On-chip variation makes the block's own port timing in func worse than the
nominal model: by up to 35.9 ps of setup and 67.8 ps of hold at SS, 27.7 and
50.0 ps at TT, and 23.3 and 40.1 ps at FF (run 7). The setup figures are
largest at ``dp_rx_data[11]`` and ``lane_down0_active``, and the hold figures
at the ``dp_`` credit outputs. In shift, where ``test_mode`` takes the reset
synchronizers out of the path, it takes up to 65.7 ps of ``core_rst_n``'s
setup at SS. Derate the block's instance as you derate your
own cells. A derate on the model's arcs does not reach the block's own clock
and data paths, so keep the difference as margin at the ports too.

The shift models time ``scan_en`` and ``test_mode`` as data, but without
the checks at the clock gates' test enables, which ``write_timing_model``
leaves out. The shift constraints hold both at 1, so sign-off does not time
them. Timed as data on the block at SS, with the shift constraints'
derates, ``scan_en`` reaches the last clock gate's test enable 502 ps after
the block's pin, through the scan enable's buffer tree (run 7). Changed
within the 3 ns shift budget, it meets the gates' setup and hold checks with
at least 1,239.5 ps and 167.0 ps to spare. Those checks were timed at SS
only, so change ``scan_en`` within that budget or while the clocks are
stopped.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are active low, asserted asynchronously,
and released through a two-flop synchronizer in their own clock domain.

============== ======== ========================== ==============================================
Reset          Clock    Shortest low pulse         While low
============== ======== ========================== ==============================================
``core_rst_n`` core_clk 4 cycles (3.77 ns)         every core register; ``X_active`` low, so the
                                                   partners send nothing
``mgmt_rst_n`` mgmt_clk 4 cycles (20 ns)           the register port's management side;
                                                   ``reg_ack`` low, ``reg_req`` ignored
============== ======== ========================== ==============================================

The clock of the reset's domain must run during the pulse. The two resets
may come in either order, alone or together. A register access that meets a
core reset waits for its end, and one that meets a management reset is
abandoned. The first beat may arrive in the first cycle in which
``X_active`` is high, and the first register access in the first
``mgmt_clk`` cycle after ``mgmt_rst_n`` rises. In shift ``test_mode`` takes
the synchronizers out of the path, and the reset pins are then timed as
``core_clk`` and ``mgmt_clk`` inputs.

Scan
----

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, 25,059
scan flops in all, and ``make scan-shift`` shifts every bit of every chain
through it (run 7).

======== ================= ======== ====================================================
Chains   Length (flops)    Output   Content
======== ================= ======== ====================================================
0        1,567             inverted the ``mgmt_clk`` flops, the lockup latch
                                    ``scan_lockup_0`` (``DLLx1``), then ``core_clk`` flops
1 and 2  1,567             inverted ``core_clk`` flops
3 to 15  1,566             true     ``core_clk`` flops
======== ================= ======== ====================================================

To shift, hold ``test_mode`` and ``scan_en`` high and run both clocks at 100
MHz (10 ns). ``scan_en`` opens every clock gate through its test enable, and
``test_mode`` bypasses the reset synchronizers, so keep ``test_mode`` high
for the whole test and pulse ``scan_en`` low for capture. ``scan_in[0]`` is
timed against ``mgmt_clk`` and the other scan pins against ``core_clk``,
with 3 ns budgets in and out. The lockup latch is open in the low phase of
``mgmt_clk``, so chain 0 shifts correctly while the two clocks rise together
at the block's pins or less than half the shift period apart, which is what
the shift constraints' bound of 5 ns on those paths assumes.

Note that OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so with the shift constraints as given it leaves the
gated registers untimed. The shift timing models are therefore written with
``scan_en`` and ``test_mode`` free, which times the scan and the functional
paths both.

Power
-----

The block's supply pins are on M9: 11 ``VDD`` and 11 ``VSS`` straps, each
1.6 um wide and running from y 2.151 to 231.129 um, at a pitch of 21.6 um
(``VSS`` from x 5.36 um and ``VDD`` from x 8.56 um). Below them the grid has
M8 straps (1.6 um, 21.6 um pitch), M7 (0.544 um, 10.8 um), M6 (0.288 um,
5.4 um) and M5 (0.12 um, 5.4 um), and rails on M1 and M2. The memories'
M4 rails are tied to the M5 straps above them.

Run your M9 straps onto the block's pins, at their pitch and offset, and
keep every other M8 and M9 wire off the block. Sign-off of run 7 read a
static drop of 2.85% (19.9 mV) on the worse rail, ``VDD``, fed at the
block's M9 pins, at 99.2 mW. Your drop from the bumps to the block's pins
adds to the block's own, so share the chip's drop limit out between the two
levels.

The requirements assume 6 mW for each packet buffer (``fakeram7_64x256``)
and 1.5 mW for each path table (``fakeram7_64x28``), 37.5 mW for the ten
memories. Sign-off's power analysis adds those figures to the power that
the memories' typical-only Liberty gives them on the bench's activity
(2.98 mW each, 29.8 mW in all), so the drop figure rests on 67.3 mW of memory
power within the 99.2 mW (run 7). That counts the memories twice, which
errs on the safe side: with the requirements' 37.5 mW alone the block would
draw about 69 mW. Both memory figures, and the drop and power that rest on
them, are estimates.

Hold margin
-----------

The block's hold repair aimed at 10 ps of slack beyond the 8 ps hold
uncertainty, since hold inside a block reads 4 to 6 ps worse in flat timing
at the top than alone. Sign-off of run 7 read a worst hold of +8.9 ps at
FF, +16.1 ps at TT and +22.6 ps at SS, the same in func and shift. The
worst path at FF ends at the write data of port 2's packet buffer, so that
figure is an estimate. Paths from the input pins have at least +17.0 ps at
FF (``lane_down1_rx_data[120]``), and their margin grows with the minimum
input delay that you give.

Memories
--------

The kit gives the memories a typical view only, which serves at SS, TT and
FF with a 10% derate on their cells. Every figure that rests on them is an
estimate: paths into and out of the memories, the power and the IR drop.
Every output comes from a flop, so no clock-to-output arc of the timing
models passes through a memory. Whether an input path ends at a memory was
not checked. The kit also has no layout for the memories: the block's GDS
holds them as ten empty cells, listed with their placements in
``gds/transport_switch.gds.txt``.

What the top must provide
-------------------------

- A layout for ``fakeram7_64x256`` and ``fakeram7_64x28``, merged under
  those cell names before tape-out.
- ``core_clk`` at 943.4 ps and ``mgmt_clk`` at 5 ns in func, and both at
  10 ns in shift, rising less than half a period apart. Balance your tree to
  the block's mean arrival in the Clocks table.
- Data within the port budgets against that arrival, from drivers no weaker
  than ``BUFx2_ASAP7_75t_L``, and no more than 10 fF on each output.
- Resets asserted for at least 4 cycles of their clock while it runs.
- ``scan_en`` and ``test_mode`` low in operation.
- ``VDD`` and ``VSS`` on M9 straps that land on the block's pins, within
  the share of the drop limit left to the top.
- No wire over the block on M1 to M8 and none on M9 but the supply straps.

Checks of the views
-------------------

``make views-check`` checks that the abstract's pins match the layout's pin
shapes and labels (name, layer and position within the pin shape), that
each timing model gives every port the setup and hold slack that the block
gives itself at its corner, and that each mode's constraints read alone in
``sta`` and give the same worst slack as the block's own constraints.
``make views-check-cases`` shows each check failing on a bad input from
``tests/cases/``.
