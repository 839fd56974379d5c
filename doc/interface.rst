Scutum-SPGEMM interface
=======================

Scutum-SPGEMM computes one output tile of C = A x B per job. Software writes the band limits over
AHB-Lite and starts a job, the operand source streams the job's k-steps on the operand port, and the
engine returns the tile on the result port and raises its completion in the status register. This
document gives everything that is visible at the ports and registers of the current fixed tile, which
carries the reset-window fix and the fold unit's schedule. The tiles released before it differ in the
cases given in the section Erratum of the released tiles. The sizing parameter MERGE_ENGINES (E below) is 6 in the shipped block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Use
   * - core_clk
     - in
     -
     - Core clock, 652 ps (625 ps after the clock ECO)
   * - core_rst_n
     - in
     -
     - Core domain reset, active low, asserted asynchronously
   * - fabric_clk
     - in
     -
     - Fabric clock, 1.25 ns, asynchronous to core_clk
   * - fabric_rst_n
     - in
     -
     - Fabric domain reset, active low, asserted asynchronously
   * - op_tdata[255:0], op_tkeep[31:0], op_tlast, op_tvalid
     - in
     - core_clk
     - Operand stream, AXI4-Stream slave
   * - op_tready
     - out
     - core_clk
     - Operand stream ready
   * - res_tdata[511:0], res_tkeep[63:0], res_tlast, res_tvalid
     - out
     - core_clk
     - Result stream, AXI4-Stream master
   * - res_tready
     - in
     - core_clk
     - Result stream ready
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0],
       ahb_hprot[3:0], ahb_hmastlock, ahb_hwdata[31:0], ahb_hready
     - in
     - fabric_clk
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     - fabric_clk
     - AHB-Lite slave outputs
   * - irq
     - out
     - fabric_clk
     - Interrupt, active high, level
   * - scan_en, test_mode
     - in
     - both
     - Scan shift enable and test mode, both 0 in functional mode. With test_mode = 1 and scan_en = 0
       jobs run as in functional mode, except that the resets bypass their synchronizers (section Resets).
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - both
     - Scan chains 0 to 14 on core_clk, chain 15 on fabric_clk

Operand stream
--------------

A beat carries up to eight 32-bit elements, element n in op_tdata[32n+31:32n]. Elements are packed
from element 0, and op_tkeep has four bits per element, so a beat with n elements has
op_tkeep = 2^(4n) - 1. A beat may carry no element at all (op_tkeep = 0).

.. list-table:: Operand element
   :header-rows: 1

   * - Bits
     - A entry (kind 01)
     - B entry (kind 10)
     - k-step header (kind 00)
   * - 31:30
     - 01
     - 10
     - 00
   * - 29:28
     - ignored
     - ignored
     - ignored
   * - 27:16
     - row i
     - column j
     - A count, 0 to 1,024
   * - 15:0
     - a(i,k), BF16
     - b(k,j), BF16
     - B count, 0 to 512

Kind 11 is illegal. A job is a sequence of k-steps. Each k-step is a header followed by exactly its
A count A entries, in strictly ascending row, and then its B count B entries, in strictly ascending
column. Entries may straddle beats. op_tlast marks the last beat of the job, and that beat must end
exactly at the end of a k-step. A job with no k-step at all is a single beat with op_tkeep = 0 and
op_tlast = 1. A k-step with a zero count is legal: it produces no products, but it does count as a
k-step in the limits below.

op_tready is high only while a job is running and the engine can take a beat. It is low between jobs,
from the acceptance of the job's op_tlast beat until the next START, and while core_rst_n is low.

Result stream
-------------

A beat carries up to eight 64-bit slots, slot n in res_tdata[64n+63:64n], with eight res_tkeep bits
per slot. A used slot is {8'h00, row[11:0], column[11:0], value[31:0]}, where the value is FP32.
The tile lists every (row, column) that received at least one product, exactly once, with the sum of
its products. The order is by band (band 0 first), then by column, then by row. Slots are packed
densely from slot 0, a beat may hold triples of several bands, every beat but the last is full, and
the last carries res_tlast.

An empty tile (no products) is one beat with res_tkeep = 0 and res_tlast = 1. An errored job sends no
triples: its tile is one beat with res_tkeep = 64'hFF, res_tlast = 1 and slot 0 =
{8'hEE, 52'h0, code[3:0]}, the code being the error code below.

res_tvalid is low while core_rst_n is low. Once raised, res_tvalid and the beat are held until
res_tready is high.

Bands
-----

Each merge engine owns one band of rows. A row r belongs to band b = the number of BAND_LIMIT registers
whose value is at most r. With ascending limits, band b holds the rows from BAND_LIMIT[b-1] up to
BAND_LIMIT[b] - 1, band 0 starts at row 0 and band E-1 ends at row 4095. The limits are taken at START,
so writes during a job act on the next job.

Job limits and chunking
-----------------------

The results depend on how the job is cut into chunks and merge passes, because FP32 addition is not
associative. The cut follows from the data alone, by these rules.

The engine holds two operand sets. A set takes at most 1,024 A entries, 512 B entries and 15
k-steps. The k-steps of the job fill set 0, then set 1, then set 0 again, and so on. A set is closed
when it holds 15 k-steps, when the next k-step's header asks for more A or B entries than the set has
left, or at op_tlast.

A chunk is a run of consecutive k-steps of one set that is merged as one. For each band b, acc[b] is
the length of the band's accumulated run, which is 0 at the start of a job and afterwards the number
of distinct keys that the band holds. Before each k-step, with the open chunk holding n k-steps and
cnt[b] products in band b, the k-step's products in band b are p[b] = (its A entries in band b) x (its B
count). If n = 15, or acc[b] + cnt[b] + p[b] > 512 for any band, the chunk is closed and merged, and
the test is repeated for the same k-step with an empty chunk. A k-step that fails the test with an empty
chunk stops the job with error 4. A chunk is also closed and merged at the end of each set.

Arithmetic
----------

A product a x b of two BF16 values is computed exactly in FP32. A BF16 operand with a zero exponent
field is taken as a zero of its sign. A NaN operand, or infinity times zero, gives 0x7FC00000.
Infinity times a nonzero finite value is infinity with the sign of the product. A product whose
exponent would be below FP32's normal range is flushed to a zero with the product's sign, and one above
it becomes infinity.

Products with the same key are summed with FP32 addition, rounded to nearest with ties to even. An
operand with a zero exponent field is a zero of its sign, a result below 2^-126 in magnitude after
rounding is flushed to a zero of its sign, and a result above the largest finite value after rounding
becomes infinity. A NaN operand or the sum of opposite infinities gives 0x7FC00000. An exact zero sum of
nonzero operands is +0, and the sum of two zeros is -0 only when both are -0. A key with a single
product keeps that product's bits.

Summation order
---------------

Within a chunk, each band holds 16 runs, each sorted by (column, row) with no repeated key. Run 0 is
the band's accumulated run and run n holds the products of the chunk's k-step n. A merge pass takes the
runs four at a time, runs 4g to 4g+3 forming group g, and writes one run per group. With n k-steps in
the chunk, the first pass has floor(n/4) + 1 groups, and if that is more than one a second pass merges
its output runs 0 to 3 into one. The run that remains is the new accumulated run.

Within a group, the values of one key are summed as ((v0 + v1) + (v2 + v3)), where vm is the value from
the group's m-th run and a missing term is left out (so with v1 missing the first term is v0 itself).
Keys are never summed across groups within a pass.

For example, with the key (5, 9) in runs 0, 2 and 3 of one group holding 1.0, 2^-24 and 2^-24, the sum
is 1.0 + (2^-24 + 2^-24) = 1 + 2^-23, whereas an arrival-order sum would give 1.0.

Errors
------

The first error of a job stops it. The engine sends the error beat on the result port, reports the code
in STATUS and completes the job as usual.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - format
     - kind 11; an element of the wrong kind for its place in the k-step; op_tkeep not of the form
       2^(4n) - 1; an op_tlast beat that does not end at the end of a k-step
   * - 2
     - order
     - A rows or B columns of one k-step not strictly ascending (a repeat included)
   * - 3
     - limit
     - a header with an A count over 1,024 or a B count over 512
   * - 4
     - capacity
     - a single k-step whose products in some band do not fit beside that band's accumulated run
       (acc[b] + p[b] > 512)

After an error, if the job's op_tlast beat has not yet been accepted, the engine accepts and discards
beats up to and including it, one a cycle, so the operand source is never left holding a beat of the
failed job. The error beat may leave before the discarding ends, and the job completes only once the
op_tlast beat has been taken. If op_tlast has already been accepted, op_tready stays low until the next
START, and the next job's stream is left untouched. When one job holds both a stream error (codes 1 to
3) and a capacity error, which of the two is reported is free.

Registers
---------

The register port is an AHB-Lite slave on fabric_clk with 32-bit registers. Every access acts on the
whole word: ahb_haddr[1:0], ahb_hsize, ahb_hburst, ahb_hprot and ahb_hmastlock are ignored. OKAY
responses have no wait state. Unmapped addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5347_01EE, with EE = MERGE_ENGINES (0x5347_0106)
   * - 0x004
     - CONTROL
     - WO
     - bit 0 START: writing 1 starts a job. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR, bit 3 ABANDONED, bit 4 CORE_IN_RESET, bits 11:8 ERROR_CODE
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - bit 0 DONE, bit 1 ERROR, bit 2 ABANDONED
   * - 0x010
     - IRQ_ENABLE
     - RW
     - bits 2:0, one per IRQ_STATUS bit
   * - 0x020 + 4b
     - BAND_LIMIT[b], b = 0 to E-2
     - RW
     - bits 12:0, the first row of band b+1. Reset value floor((b+1) x 4096 / E): 682, 1365, 2048,
       2730, 3413.
   * - 0x040
     - PASS_TRIPLES
     - RO
     - Triples read by merge passes in the last job, summed over engines
   * - 0x044
     - PASS_CYCLES
     - RO
     - Core cycles in which a merge pass ran in the last job
   * - 0x048
     - JOB_CYCLES
     - RO
     - Core cycles of the last job, from the cycle in which the core took it (which can be later than
       the START's OKAY) to its completion
   * - 0x04C
     - RESULT_TRIPLES
     - RO
     - Triples sent in the last tile

All registers reset to 0 except BAND_LIMIT. A write to CONTROL while BUSY or CORE_IN_RESET is set gets a
two-cycle ERROR response and has no effect, whatever its data, because the write data arrives too late
in the cycle to steer the response. Otherwise the write gets OKAY. With bit 0 set it sets BUSY and
clears DONE, ERROR, ABANDONED and ERROR_CODE, and with bit 0 clear it changes nothing.

A job completes once its tile's last beat has been accepted, never before, and DONE is set at most six
fabric_clk cycles after the core_clk edge that accepts that beat (or the job's op_tlast beat, if an
errored job takes it later). This and the other counts of cycles across the two clocks below are
bounds for core_clk at 600 to 652 ps and fabric_clk at 1.25 ns. They allow for a synchronizer that
misses the first edge after its input changes and for crossing and reset paths at their timing limits.
At completion BUSY falls, DONE rises, ERROR and ERROR_CODE give the job's outcome, the four
counters take the job's values, and IRQ_STATUS.DONE (and ERROR, for an errored job) is set. DONE, ERROR
and ABANDONED then hold until the next START.

irq is a register that follows, one fabric_clk cycle later, whether any IRQ_STATUS bit is set with its
IRQ_ENABLE bit, and it falls at once when fabric_rst_n is asserted. When a write to IRQ_STATUS clears a
bit in the same cycle as an event sets it, the bit is set. The merge rate of a job is PASS_TRIPLES /
PASS_CYCLES.

Resets
------

Each domain has its own reset. Assertion is asynchronous and release is synchronized, and each reset
must last at least two cycles of its clock. Both clocks must run during each reset and from then on,
because the in-reset flags and the crossings need edges of both clocks to be set and seen. No port
completes a transfer while the logic behind it is in reset: op_tready, res_tvalid and irq fall as soon
as their domain's reset is asserted, and AHB-Lite transfers are held off as described below.

A core reset alone abandons the running job. op_tready and res_tvalid stay low, the operand source and
the result writer are expected to be reset by the same core_rst_n, and any beats in flight are lost.
The fabric side shows STATUS.CORE_IN_RESET while the core is in reset and for a few cycles after. It is
set at most six fabric_clk cycles after core_rst_n falls, and it clears on the 6th to the 12th
fabric_clk edge after core_rst_n rises (from the 5th with test_mode = 1). If a job was running (BUSY),
STATUS then shows ABANDONED and IRQ_STATUS.ABANDONED is set, and the four counters keep their values. A
START written while CORE_IN_RESET is set gets an ERROR response. A START that is in flight when the core
reset arrives, including one that gets OKAY after core_rst_n falls but before CORE_IN_RESET is set,
ends as abandoned, and no job starts from it after the reset.

A fabric reset alone clears the registers and lowers irq and ahb_hreadyout. A running job carries on,
and when it completes, its completion (DONE, the error code and the counters) appears in STATUS after
the fabric reset has ended, with IRQ_STATUS set accordingly. The band limits return to their reset
values, which the running job does not see. A START written after the fabric reset while that job
still runs is accepted and waits until the core is free; the old job's completion is then dropped, and
STATUS shows only the new job.

ahb_hreadyout stays low from the assertion of fabric_rst_n until the fabric reset has been released
internally, in a data phase or not, to keep any transfer from completing in reset. This differs from
the AMBA AHB specification, in which a slave drives HREADYOUT high during reset, so the bus must take
ahb_hready from this slave only in the slave's own data phase. An AHB-Lite transfer whose data phase is
cut by fabric_rst_n, or whose address phase falls while fabric_rst_n is low, is discarded. The second
kind completes with OKAY after the internal release, and a read returns 0. A transfer that the master
starts in the first cycle after fabric_rst_n rises is completed after a short wait, never lost. The
release may be asynchronous to fabric_clk, and a transfer whose address phase is sampled by an edge
that fabric_rst_n rises close to may or may not take effect. It completes after the internal release
in either case, with OKAY, or with ERROR for a START that is refused.

A running job that meets both resets is lost with nothing reported, because the fabric reset clears BUSY
and ABANDONED. The two resets may be released in either order. The fabric reset does not clear the
fabric's view of the core's reset, so CORE_IN_RESET is right from the first transfer after a fabric
reset. For example, at a power-on with both resets held and fabric_rst_n released first, a read of
STATUS in the first cycle after the release shows CORE_IN_RESET = 1, and a START written then gets the
ERROR response and leaves BUSY, ABANDONED and IRQ_STATUS clear. The same holds when core_rst_n is
released first and fabric_rst_n within the few cycles after it in which the core still counts as in
reset.

With test_mode = 1 the resets bypass their synchronizers, so each domain leaves reset as its port is
released. ahb_hreadyout is then high from the release of fabric_rst_n on, and a transfer started in
the first cycle after it completes without a wait state.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A write to CONTROL while a job runs
     - ERROR response, the running job is unaffected
   * - START after a fabric reset while the core still runs the old job
     - accepted, started when the core is free; the old job's completion is dropped. A fabric reset
       before the core takes the START drops the START instead, and the old job's completion is shown.
   * - START while the core is in reset, including the first cycle after a fabric reset that ends
       while the core is in reset
     - ERROR response
   * - IRQ_STATUS write-one-to-clear in the same cycle as an event on that bit
     - the bit is set
   * - BAND_LIMIT write during a job
     - stored, used from the next START
   * - Completion and a fabric reset at the same time
     - the completion appears after the fabric reset
   * - Fabric reset asserted less than nine fabric_clk cycles after an OKAY START
     - the job may or may not run; if it runs, it uses the band limits written before the START, and
       its completion appears after the reset. A later fabric reset does not stop the job, unless its
       START still waits behind an old job.
   * - Fabric reset while a completion is crossing to the fabric side
     - the completion is shown after the reset; it may also have been shown before it. A fabric reset
       asserted less than ten fabric_clk cycles after DONE first shows can make it show again, and a
       later one never does.
   * - Stream error and capacity error in one job
     - either code is reported
   * - Operand set and pair generator on one bank
     - never: a set belongs either to the loader or to the generator
   * - Merge pass reads and writes on one run bank
     - never: a pass reads one region and writes the other

Erratum of the released tiles
-----------------------------

Merge rate
~~~~~~~~~~

All five released tiles (the base, the ECO revision, the compact, the speed grade at 600 ps and the
fixed tile of release 1.3) hold the merge tree for one or two cycles on most keys that have three or
four terms in one group of a pass, because their fold unit gives each addition a fixed adder slot. The
results are the same, bit for bit, and only PASS_CYCLES and JOB_CYCLES are longer. A pass whose keys
each have four terms takes about 1.4 times its reads (1,085 pass cycles for 768 reads in the example of
the specification's section Merge rate), and a sustained workload whose keys recur in every k-step
reaches 3.9 triples per pass cycle at E = 6 instead of at least 5.4. No software action applies.

Reset window
~~~~~~~~~~~~

The four tiles released before the reset-window fix (the base, the ECO revision, the compact and the
speed grade at 600 ps) clear the fabric's copy of the core's in-reset flag in a fabric reset. After the
fabric reset is released internally, the copy takes two fabric cycles to refill, and ahb_hreadyout is
already high in those cycles.

The defect is seen when both of these hold:

- the fabric reset ends while the core is in reset, or within the few cycles after core_rst_n rises
  in which the core still counts as in reset (a power-on that releases fabric_rst_n first is the
  usual case)
- a transfer to STATUS or CONTROL has its data phase in the first two fabric cycles after the
  internal release, which comes two fabric_clk edges after fabric_rst_n rises (three when the rise
  falls close to an edge), or at once with test_mode = 1

STATUS then reads CORE_IN_RESET = 0. A START gets OKAY instead of the ERROR response and sets BUSY,
and a cycle or two later BUSY falls and ABANDONED and IRQ_STATUS.ABANDONED are set, which raises irq
if that interrupt is enabled. No job is started by that START, and the operand and result ports do
not change. Accesses to the other registers are not affected.

On a die that carries a released tile, software must leave at least four fabric_clk cycles (5 ns)
after fabric_rst_n rises before the first transfer to STATUS or CONTROL. The copy has then refilled in
either mode. Where that wait cannot be arranged, a START taken in the window can be recognized by
ABANDONED being set right after it, and repeated: software clears IRQ_STATUS.ABANDONED, reads STATUS
until CORE_IN_RESET is 0 and writes START again.
