Scutum-SPGEMM specification
===========================

Scutum-SPGEMM is the outer-product sparse matrix-multiply engine of the data-center sparse-tensor
accelerator. The die carries 64 of them, and each computes one output tile of C = A x B per job. It
is built flat in ASAP7, closed at 652 ps on the core clock, and then raised to 625 ps by timing ECO on
the routed database. The ports, registers and the exact arithmetic are in the interface document; this
document covers how the block works, its memories, clocks, floorplan and budgets.

The outer-product dataflow follows "FullSparse: A Sparse-Aware GEMM Accelerator with Online Sparsity
Prediction", section 3 (Architecture Overview). Its dense mode and its sparsity predictor are not part
of this block.

Dataflow
--------

A job streams k-steps in order. A k-step is column k of A, as its nonzeros in ascending row, followed by
row k of B in ascending column. Every product a(i,k) b(k,j) becomes a triple keyed by (row i, column j),
and triples of equal key are summed. The tile leaves band by band, and within a band by column and then
row.

The operand loader unpacks the stream into whichever of the two operand sets is idle, two elements a
cycle. It checks every k-step against its header and checks that the indices strictly ascend. While it
writes a k-step it counts the k-step's A entries in each band, and keeps that count in the k-step's
record beside the A and B counts. A set holds at most 15 records. While the pair generator works on one
set, the loader fills the other.

The pair generator walks each k-step column-major: for each B entry in ascending column it takes every A
entry in ascending row. Within a band this order is already sorted by (column, row). The generator
issues up to eight pairs a cycle on the multiplier lanes, and never more than two of one band, which is
the write rate of one run region. Each lane carries its row band and the 4-bit number of its k-step
within the chunk. Before each k-step the generator applies the chunk rule of the interface document
(section Job limits and chunking), using the per-band counts of the record and the engines' accumulated
run lengths.

The generator's issue rate is not a target, but the testbench holds it to these figures, with an
allowance of 40 cycles a k-step and 100 a job for the chunk test and the pipelines. A column of up to
four A entries with no two in one band meets two B entries a cycle, so it fills all eight lanes. A
column of up to eight entries with at most two in any band meets one B entry a cycle. Any other
column streams past each B entry four entries at a time, taking in each cycle the longest run with at
most two entries of one band. The loader takes two elements a cycle and the packer sends two triples
a cycle.

Eight multiplier lanes form exact FP32 products of BF16 operands in three cycles. A BF16 significand has
8 bits, so the 16-bit product always fits FP32's 24 bits and needs no rounding.

The bitonic sorter orders each cycle's block of eight on the key {empty, band, k-step, column, row}.
Idle lanes go last, each band's products sit in adjacent lanes, and within a band the earlier k-step
comes first. The row-band distributor cuts the block into per-band segments of at most two products and
sends each to its engine.

Each merge engine owns one band and four run banks. Banks 0 and 1 form region 0 and banks 2 and 3
region 1. A region holds 512 triples striped over its two banks by address bit 0, so two consecutive
triples always land in different banks. The run directory holds 16 entries a region: entry 0 is the
accumulated run, and entry n the run of the chunk's k-step n. During the product phase the engine
appends each product to its k-step's run in the region that holds the accumulated run. k-steps arrive in
order, so the runs lie one after another.

After the product phase the passes of the interface document (section Summation order) merge the runs.
A pass reads one region through the four-way merge tree and writes the other. The tree has two leaf
nodes with two-entry output buffers and a root with a one-entry buffer that refills in the cycle the
fold unit takes its triple, so that a node's compare, select and pop stay in one cycle with registered
handshakes. On equal keys the lower input goes first. Every triple carries its
2-bit input number to the fold unit, and the root marks the end of each group of four runs, so the fold
unit never sums across groups although the tree streams from one group into the next without draining.
The fold unit sums up to four equal keys with one pipelined FP32 adder of four stages in the order
((v0 + v1) + (v2 + v3)). A pair order needs three additions for four terms spread over four input
cycles, whereas a left fold would need a sum before the next term could join it. A collector gathers a
key's terms, and the next key or the group's end closes the record into a line of ten stages, from
which records leave in key order. Each addition has a window of cycles after the close. The first pair
goes in the close cycle or the next one, from the collector, where a register (overwritten) keeps the
term that the next key's first term has replaced. The second pair
of four terms goes one or two cycles after the close (v2 rides in the line, v3 in line_extra). The final
add goes as its pair sum leaves the adder or one cycle later (from sum_delay), and at most six cycles
after the close, so that its sum meets the record at the line's end. In each cycle the adder takes the
addition with the least slack. A search of every input sequence (model/fold_schedule.py, in make
check) shows that no addition ever misses its window, so the tree never waits, and that each of the
three holding registers and the tenth line stage is needed. The four released tiles and release 1.3's
fixed tile have fixed adder slots instead and a line of nine stages, and they hold the tree for a
cycle or two on most keys of three or four terms (see Merge rate).

After the last chunk, the result packer reads each band's final run in band order, two triples a cycle,
and packs eight triples into each 512-bit beat.

The reference model (model/) reproduces all of this exactly: the set and chunk cuts, runs, passes,
tie-break, input numbers and fold order. The result therefore depends on the data alone and never on
timing.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - operand bank read, lane assembly
     - 2
   * - multiplier lane
     - 3
   * - sorter, one compare-exchange level a stage
     - 6
   * - distributor, per-band compaction
     - 1
   * - transport to the engine's input register
     - 1
   * - run bank write
     - 1

A product takes nine cycles from sorter input to run-bank write and never stalls, because nothing
downstream of the pair generator has backpressure. The sequencer starts the first pass of a chunk 16
cycles after the generator's last lane, which covers the 12 cycles from the lane registers to the
banks with margin. The engine asserts in simulation that no product arrives during a pass.

Merge rate
----------

Each engine retires one triple a cycle in a pass, so a pass over N evenly spread triples takes about
N/E cycles. The engines run a pass together, and the pass ends when the last of them finishes. An
engine that reads T triples in R runs that hold a triple takes at most T + 2R + 25 pass cycles, whatever
the keys and their terms, and the pass takes at most the largest of these over the engines. The 25
cycles are the start up to the fold unit's first triple (at most 9), the root's end mark of each group
(at most 4), and the fold unit's line, the last write and the count (12). The two cycles a run come
from the leaf prefetch and the leaf nodes. The prefetch closes each run with an end mark. Unlike a
read, the mark waits for a free slot in the input's queue and does not take the one that the leaving
head frees, so when the input is being streamed the mark arrives a cycle after the run's last triple
has left. In that cycle the leaf node, which moves a triple only when both its inputs show a head,
moves nothing. The reads that start a run also go ahead of the streamed input's next read in the bank
arbitration and can cost it one read slot. A node's output buffer hides both cycles while the tree
takes from the other side, so runs whose keys interleave seldom show them. Runs whose keys do not
overlap are taken whole one after another, and they show about one of these cycles a run.

For example, a job whose first set leaves band 0 one run of 128 keys and whose second set adds three
k-steps of the same 128 keys merges in three passes that read 768 triples in six runs in engine 0, so
it takes at most 768 + 12 + 75 = 855 pass cycles. It took 834 (run 33), and the released tiles, whose
fold unit holds the tree on most keys of three or four terms, take 1,085 (run 33).

The counters PASS_TRIPLES and PASS_CYCLES give the merge rate. The goal is at least 0.9 triples per
pass cycle for each engine, 0.9 E in all (5.4 at E = 6), on the testbench's sustained workload, whose
bands are evenly filled.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
   * - merge engine: run writer, directory, leaf prefetch, tree, fold unit, FP32 adder
     - spg_merge_engine
     - 6
   * - bitonic sorter
     - spg_sorter
     - 1
   * - row-band distributor
     - spg_distributor
     - 1
   * - multiplier lane
     - spg_mult_lane
     - 8
   * - pair generator
     - spg_pair_gen
     - 1
   * - operand loader
     - spg_operand_loader
     - 1
   * - result packer
     - spg_result_packer
     - 1
   * - AHB-Lite registers, crossings
     - spg_regs
     - 1
   * - pass sequencer, core side of the crossings
     - spg_sequencer
     - 1

The sizing parameter MERGE_ENGINES (3 to 8) sets the number of bands and engines. Wrappers hold every
macro, clock gate and synchronizer: spg_operand_bank, spg_run_bank, spg_clock_gate, spg_sync and
spg_reset_sync.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
   * - fakeram7_256x32
     - operand banks, two sets of four A banks and two B banks
     - 12
     - 8.36 x 42.0
   * - fakeram_256x64
     - run banks, four per engine
     - 24
     - 16.72 x 42.0

Both are single-port with every pin on the left edge on M4, and each takes one access a cycle. An A
entry with set index i lies in A bank i mod 4 at word i / 4, so the generator reads four consecutive A
entries a cycle; B entry j lies in B bank j mod 2. Read data goes straight into the first register behind the macro (the
operand lane registers, or an engine's prefetch queue, through only the region and bank select),
which lies within about 20 um of the pins, because the access alone takes 218 ps of the cycle. Both macros have a typical view only, so timing carries a 10%
derate on them and every figure that rests on them is an estimate. The kit's Liberty gives both the same
placeholder power, so the flow writes run-time copies without power tables, and sign-off adds the
specification's 4 mW per 256x64 and 2 mW per 256x32: 24 x 4 + 12 x 2 = 120 mW of macros.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
   * - core_clk
     - 652 ps, 625 ps after the ECO
     - 20 ps, 8 ps
   * - fabric_clk
     - 1.25 ns
     - 35 ps, 8 ps

The core clock is the memory-fabric clock, one sixth of the HBM3E pin rate (9.2 Gb/s gives 1.533 GHz).
The fabric clock carries AHB-Lite and is asynchronous to it. Each domain's reset is asserted
asynchronously and released through spg_reset_sync. Every other register resets synchronously from the
synchronized reset, because ASAP7 has no scan flip-flop with an asynchronous reset. The exception is the
AHB-Lite transfer-valid flag, which fabric_rst_n clears directly so that a transfer cut off by the
reset is dropped. Every clock gate is enabled while its domain is in reset, so gated registers see the
reset.

Configuration crosses to the core at START under a four-phase request and acknowledge, from holding
registers without reset that stay stable while the request is up. Completion status and counters return
the same way. Each side keeps a flag that says it is in reset. The flag is set by the reset and cleared
only once that side has seen the other side's request low, and in the core not before eight cycles
have passed. Each side synchronizes the other's flag, drops its own request while the other is in
reset, and ignores the other's request while its own flag is set. A short core reset during a START
handshake therefore cannot make the core take the old request as a new one. In the fixed tile the
fabric's copy of the core's flag has no reset (section Reset-window fix).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case
     - Clocks
   * - func
     - scan_en = 0, test_mode = 0
     - core_clk 652 ps, fabric_clk 1.25 ns
   * - shift
     - scan_en = 1, test_mode = 1
     - both at 5 ns (200 MHz)

Scan is full, with 16 chains stitched in the layout: chains 0 to 14 on core_clk and chain 15 on
fabric_clk. No chain crosses a domain or ends on a synchronizer's first stage. The scan flip-flop
SDFHx1 has only an inverted output, so the chains invert. test_mode bypasses the reset synchronizers.
Clock gates sit on every engine, the product path (pair generator, multipliers, sorter, distributor),
the loader and the packer, with their test enable on scan_en.

Floorplan
---------

The core is a 4:3 rectangle at 58% utilization, counted as standard-cell area plus macro area over
core area from the scan-inserted netlist. The macros alone take 12 x 351 + 24 x 702 = 21,067 um2. Data
flows from west to east.

The outline was fixed at RTL freeze and does not grow. The scan-inserted netlist then had 16,306 um2
of standard cells, so the core needs at least 64,436 um2. With sides on whole rows and margins of
2.16 um, the die is 299.16 x 224.37 um (67,122.5 um2) and the core 294.84 x 220.05 um (64,879 um2).

.. code-block:: text

    north | OB OB OB OB OB OB |  [ME0]        [ME1]        [ME2]        |
          |  loader           |                                         |
    west  |  pair gen  mult   sorter  distributor  ==== bus ====  packer  | east
    op_*  |                   |                                         | res_*
          | OB OB OB OB OB OB |  [ME3]        [ME4]        [ME5]        |
    south |       ahb_*, irq, clocks, resets, scan (regs, sequencer)      |
      [MEn] = RB RB | engine logic | RB RB, two banks stacked each side

Macros stand upright in R0 or MY so that their M4 pins face the channel that uses them. The operand
banks lie in the west region as facing pairs in a north and a south row, with the loader and pair
generator between them. Each engine's four run banks form two stacked pairs either side of its own
logic channel of about 29 um, so that the engine's cells and hold buffers stay under 55% of it, and the
leaf prefetch registers lie within 20 um of the pins. The engines stand three along the north edge and
three along the south edge at a pitch of about 62 um, and the strip between the rows carries the
distributor's bus and the drain bus to the packer at the east edge. The multipliers, sorter and
distributor sit at mid-height, the sorter as one compact block because its stages swap 56-bit triples
across lanes. The registers and the sequencer sit by the south edge near the AHB-Lite pins.

The power grid has M1 rails, M5 and M6 straps over the cells and across the macros' M4 supply stripes,
M7 straps, and the die's grid on M8 and M9. Signals stay on M1 to M7. The die's bumps are assumed on a
40 um pitch for each rail, each a 16 um pad over an M9 strap, and sign-off feeds each rail at points
along the strap under each pad. The limit is 2.5% static drop on each rail. The estimate is about
120 mW of macros and 55 mW of logic in 0.059 mm2, close to 3 W/mm2 on average and 4 W/mm2 over the
engine rows, so the straps over the engine rows are at half the pitch used elsewhere. The bumps are
taken on each rail's M9 straps every 40 um, with the ground rows half a pitch from the supply rows.

Timing budget
-------------

At 652 ps, the setup uncertainty (20 ps) and about 30 ps of skew leave 602 ps. The 5% derate applies to
the data path and to the uncommon part of the launch and capture clock paths, about 25 ps for 500 ps of
insertion, so a stage has about 550 ps of Liberty delay at SS, 0.63 V, 100 C for clock-to-output, logic
and setup. At 625 ps it has about 524 ps. LVT is the base flavour, SLVT is used only where a path needs
it, and RVT takes paths with slack. The cap is 35% SLVT cells in both revisions, so the base stays at or
under about 25% to leave the ECO room to swap Vt. The base aims at 15 ps of setup slack on core_clk, so
that the ECO to 625 ps starts from a small deficit.

The port budgets are the specification's: operand inputs arrive at 50% of the core period and op_tready
leaves at 50%, result outputs at 40% and res_tready arrives at 40%, AHB-Lite inputs at 560 ps and outputs
at 625 ps of the fabric period. Every port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. Every
port-facing path therefore has one register at the port and little logic.

Compact derivative
------------------

Die cost counts this engine 64 times, so the first derivative after release 1.0 is the same block in a
smaller outline. It is a new layout of the frozen RTL (commit 9d0aba4), synthesized and closed at
625 ps, so that one compact tile serves dies with either memory bin. At 652 ps every setup requirement
of the same layout is looser, because the port budgets are shares of the period, and hold does not
change, so the routed compact is also timed at 652 ps. Its constraints, modes, port budgets, Vt cap,
IR limit and layers are the base's. Its outline, macro arrangement, pin spread and strap count differ,
and its clock tree is built afresh. The base and the ECO revision are unchanged, and their stages are
not touched by the compact's, which live in flow/scutum_spgemm_compact and build/compact.

Outline
~~~~~~~

The goal is 90% of the base's die, at most 60,410 um2. The die stays 4:3 with u a whole number of
rows (0.27 um), and the floorplan script takes the largest such u within the goal: u = 70.74 um, a die
of 282.96 x 212.22 um (60,050 um2) and, with 2.16 um margins, a core of 278.64 x 207.90 um
(57,929 um2). The scan-inserted netlist of the 625 ps synthesis has 16,340 um2 of cells, so cells and
macros fill 64.6% of that core, against 57.6% in the base. The script stops above 66%, where the engine
channels could no longer hold their cells at 55%.

Arrangement
~~~~~~~~~~~

The base's arrangement does not shrink into this core. Its west region (81.48 um and a 4.32 um spine)
and three engines at the least channel of 29.16 um (189.96 um) leave 2.88 um of width, against 19.08 um
in the base. The packer column would go, and each engine would spill into a middle strip that is only
39.42 um high. The compact therefore stacks the operand banks two high, as the run banks are. Each
operand set fills three columns of two banks: the A banks in a facing pair (columns 0 and 1, MY and R0,
across a 9.72 um channel) and the B banks in a third column (MY) whose pins face a channel of its own
that opens into the spine. Set 0 lies in the north macro rows and set 1 in the south ones. A banks 0
and 1 are the outer banks of columns 0 and 1, A banks 2 and 3 the inner ones, and B bank 0 is outer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact
   * - core width, height
     - 294.84, 220.05 um
     - 278.64, 207.90 um
   * - west operand region and spine
     - 81.48 + 4.32 um
     - 45.60 + 4.32 um (3 x 8.36 + 2 x 9.72 + 1.08)
   * - engine channel, engine pitch
     - 31.92, 66.44 um
     - 38.48, 73.00 um
   * - packer column at the east edge
     - 10.8 um
     - 10.8 um
   * - four macro rows, middle strip
     - 168.48, 51.57 um
     - 168.48, 39.42 um (about 36 um between the banks, which stand a few rows in to meet the tracks)
   * - engine cells in their channel (about 1,630 um2)
     - 54% with 10 um of spill
     - about 50%, no spill
   * - middle strip, loader to distributor
     - about 49%
     - about 52%

Every macro stands in R0, MY, MX or R180, since the pins lie on M4 along one 42 um edge; the layout
uses R0 and MY only. A stacked pair is placed from the core edge inwards: the outer bank moves in by
whole rows until its pins meet the M4 tracks, and the inner one goes a macro row further in from where
the outer one ended. The engines stand three along each long edge at a pitch of 73.00 um, each with its
four run banks either side of a 38.48 um channel. Each engine's logic is fenced into its own channel,
with no mouth in the middle strip, and the packer into the 10.8 um column at the east edge. The
loader and the pair generator lie in the west end of the middle strip and in the operand channels, the
multipliers, sorter and distributor in the rest of the strip.

The plan put the register block in the east column beside the packer. Laid out that way, global
routing overflowed by 270 tracks in the column's south half, where the register block, the AHB-Lite
wires from the south-east corner and the packer met. The register block and the sequencer therefore
lie in the south operand channels as in the base, with the AHB-Lite pins under them, and the east
column holds the packer alone (run 20).

Pins
~~~~

Only M4 and M6 run east to west among the signal layers. The op_* pins stand on the west edge between
the operand stacks, where the 291 pins fit on every second M4 and M6 track (about 700 places). The
res_* pins (579) spread over the east edge beside the packer column. AHB-Lite, irq, fabric_clk,
fabric_rst_n and scan chain 15 stand on the south edge under the operand region. core_clk, core_rst_n,
scan_en and test_mode stand at the foot of the spine, and chains 0 to 14 under their slices of the core,
as in the base. The floorplan check holds pins on one layer and edge at least two tracks apart and
finds no operand pin beside a macro.

Grid and clocking
~~~~~~~~~~~~~~~~~

The grid is the base's script on the compact's macro positions: the same layers, widths and straps per
um, M7 and M8 at half pitch over the engines, and M9 every 40 um under the assumed bumps, so it carries
fewer straps. The feed points for sign-off come from the compact's own routed grid. Power density rises
by about 12% at the same clock and by 4% more at 625 ps, so the drop estimate rises from the base's
0.97% to about 1.1 to 1.2%, against the 2.5% limit. The clock tree has the base's structure and targets
and is built on the compact's placement. The compact runs the released testbench unchanged; its
function is the RTL's, so its merge rate is the base's.

Speed grade at 600 ps
---------------------

The next stack bin runs its pins at 10.0 Gb/s, so its core clock is 1.667 GHz (600 ps). The speed
grade is a timing ECO on the compact's routed database, as the 625 ps revision is on the base's. It
keeps the compact's slot exactly: the outline, macros, pins and pin order, power grid, bumps and feed
points, and the clock tree. A die can therefore take it in the compact's place with the same clock
insertion delay, which is core_clk 333, 250 and 204 ps and fabric_clk 189, 138 and 109 ps at SS, TT and
FF (run 21). The RTL, its logic function and the testbench are frozen. Scan shift stays at 200 MHz and
fabric_clk at 1.25 ns, and the uncertainties, derates, Vt cap, IR limit and layers are the compact's.
The base, the ECO revision and the compact are not touched, and make still rebuilds each of them.

Its sign-off configuration is signoff/scutum_spgemm_compact600.toml. Its limits are the compact's with
core_clk at 600 ps in the functional mode, and it adds a [frozen] table against the compact's routed DEF
and goals of its own for the period and the changed cells. make compact600-TARGET runs a target on the
speed grade (make compact600-eco builds the rounds), and the rounds build into build/compact600/.

Budgets
~~~~~~~

The budgets are derived as at 652 and 625 ps. The setup uncertainty (20 ps) and about 30 ps of skew
are taken from the period, and the 5% derate applies to the data path and to the uncommon part of the
launch and capture clock paths, which leaves the Liberty delay below for a stage at SS. The port
budgets are shares of the period, so outside the block the operand source now gets 300 ps and the
result writer 240 ps, and the block keeps the rest. The AHB-Lite budgets are on fabric_clk and do not
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, 625 ps
     - Speed grade, 600 ps
   * - period less setup uncertainty and about 30 ps of skew
     - 575 ps
     - 550 ps
   * - Liberty delay for a stage at SS after the 5% derate
     - about 524 ps
     - about 500 ps
   * - operand inputs and op_tready, budget inside the block (50%)
     - 312.5 ps
     - 300 ps
   * - result outputs, budget inside the block (60%)
     - 375 ps
     - 360 ps
   * - AHB-Lite input and output delay
     - 560 and 625 ps
     - 560 and 625 ps

The compact is the starting point. At 625 ps its worst setup slack at SS was +2.0 ps in the flow's
timer and +16.9 ps in sign-off, and its routed layout timed at 600 ps in the flow's timer has 28
failing endpoints, the worst at -10.7 ps (run 21). The flow's timer reads the lower figure and the
routed-layout check fails on any negative slack in it, so setup and hold must be at or above zero in
both timers, in func and shift, at SS and FF. The paths between registers lose the full 25 ps, and
faster cells shorten hold paths too, so every round checks hold at FF.

Reset gate
~~~~~~~~~~

op_tready and res_tvalid are gated by the asynchronously asserted core reset, so that no transfer
completes on the edge at which the reset arrives. The tighter of the two is op_tready, whose output
budget is 50% of the period. Its path starts at the second stage of the core reset synchronizer, which
the frozen tree clocks about 51 ps after the mean arrival that the port budgets count from, and runs
through the test bypass and the gate to the pin. At 600 ps it must fit in 300 ps less those 51 ps and
the 20 ps setup uncertainty, which is 229 ps, against 241.5 ps at 625 ps. The path loses 12.5 ps, so the
compact's +2.0 ps becomes about -10.5 ps. The tree cannot be changed, so the path is closed in its data
cells alone: the synchronizer flop's size and Vt, the bypass, the gate and the output buffer by the pin.

ECO rounds
~~~~~~~~~~

A round may resize cells, swap their Vt, add buffers, clone drivers, swap pins and move data cells,
and SLVT stays within its cap. Cells added plus cells moved must stay under 4% of the compact's 100,650
placed standard cells (sign-off's count), so fewer than 4,026, and every change needs a written reason.
Cells resized in place are not counted. The speed grade takes at most three rounds, and each round is proved
equivalent to the frozen RTL and signed off.

Reset-window fix
----------------

The fabric side keeps a synchronized copy of the core's in-reset flag (u_regs.u_flag_sync), and in
every released tile (the base, the ECO revision, the compact and the speed grade) the fabric reset
clears that copy to 0. When the fabric reset ends while the core is still in reset, as at a power-on
that releases fabric_rst_n first, the copy needs two fabric edges to refill, and ahb_hreadyout is
already high. In that window STATUS reads CORE_IN_RESET = 0, and a START gets OKAY, sets BUSY and is
then reported as abandoned, where the interface requires an ERROR response. The same happens when the
core is released first and the fabric within the core's few in-reset cycles after it. The interface
document gives this as an erratum of the released tiles, with a workaround for software.

The fixed tile takes that one copy through a two-flop synchronizer without reset, a variant of
spg_sync (HAS_RESET = 0) used for this crossing alone. A level synchronizer needs no reset. Each reset
lasts at least two cycles of its clock, and the synchronized fabric reset releases two edges after
fabric_rst_n rises, so a synchronizer that keeps sampling through the reset already holds the core's
flag when the register file leaves reset. In test mode the reset leaves at the port, but only after
the two cycles of the reset itself, so the same holds. The other synchronizers keep their reset
values, no register is added, and a START in the first cycle after a fabric reset alone is still
accepted.

We rejected two other fixes:

- Holding ahb_hreadyout low until the copy has refilled breaks test mode, where ahb_hreadyout must be
  high from the release of fabric_rst_n on. It also adds a register, which would be a new sink in the
  frozen clock tree and a new scan flop.
- A reset value of 1 refuses a START in the first two cycles after a fabric reset alone while the core
  runs, where the interface accepts it.

Slot and build
~~~~~~~~~~~~~~

The fixed tile serves a new die of any bin, so it is built at 600 ps in the compact's slot: the
outline, macros, pins and pin order, power grid, bumps and feed points. core_clk stays at 600 ps, and
the constraints, modes, port budgets, Vt cap, IR limit and layers are the speed grade's.

The frozen RTL, testbench and scripts stay as released, so that make still rebuilds every released
database exactly. The RTL and testbench changes are patches in eco/fix1 (the reset-window fix, then
the fold unit's schedule, described in Dataflow), which make applies in order to copies in
build/compact600_fix1/src. The fold unit's schedule adds about 150 registers to each merge engine, too
many for a change to a routed database that keeps its clock tree and scan chains, so the fixed tile
is a new layout: the patched RTL is synthesized with the compact's settings and laid out by the
compact's scripts into build/compact_fix1, with every signal pin put where the compact's floorplan has
it, and the speed grade's two rounds take it to 600 ps. A die balances its trees to the compact's
insertion delay. The fixed tile's clock tree has settings of its own (larger cells, a BUFx24 root and
a skew limit of 45 ps), so that core_clk comes out a little early rather than late, and round 1 then
brings each clock's mean arrival at the registers to the compact's, with delay buffers in front of the
root and the sizes of the top buffers. Round 2 also sizes the drivers of the scan_en and test_mode
trees, whose slew no repair sees while both modes hold them constant. Release 1.3's
fixed tile was a patch on the speed grade's routed database instead; its patch stage stays in
flow/scutum_spgemm_compact600_fix1 and runs at commit 1377832.

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade, release 1.2
     - Fixed tile
   * - core_clk period, func
     - 600 ps
     - 600 ps
   * - slot
     - the compact's
     - the compact's: outline, pins and pin order, macros, grid
   * - synthesized cells at 625 ps, registers
     - 87,676, 27,555 (the compact's)
     - 93,050, 28,437 (sign-off's count)
   * - utilization of the scan-inserted netlist
     - 64.6%
     - 65.9%, under the floorplan's ceiling of 66%
   * - mean clock arrivals of core_clk and fabric_clk at SS, TT and FF
     - within 0.1 ps of the compact's (run 26)
     - within 2 ps of the compact's: core_clk 331.5, 250.5 and 205.9 ps, fabric_clk 187.3, 137.7 and
       110.0 ps (run 36)

Its sign-off configuration is signoff/scutum_spgemm_compact600_fix1.toml, with the speed grade's
limits under the fixed tile's name, the fixed tile's bound on the release of fabric_rst_n
(constraints/func_fixed.sdc) and a design file of its own that lists the patched RTL and testbench.
The released configurations keep their settings. The [frozen] table is against the speed grade's
routed DEF and keeps the ports, pins, pin order, outline and the M8 and M9 supply layers. The goals
are the period and the clock arrivals above.

The test change adds to the power-on sequence of the testbench's copy, so that all twelve bench runs
and the gate-level simulation take it. Both resets are held and fabric_rst_n is released first. In the
first fabric cycle after it, STATUS must read CORE_IN_RESET = 1 and a START must get the two-cycle
ERROR response with BUSY, ABANDONED and IRQ_STATUS clear. The other order of release is checked too,
in functional and in test mode. The patch adds checks and loosens none. The patched testbench fails
on the frozen RTL and passes on the patched RTL, its synthesized netlist and the routed tile's
netlist, and coverage and mutants are taken on the patched RTL.
