`timescale 1ns/1ps

// START in the first fabric cycle after a fabric reset alone, in functional and test mode
module fabric_start_tb;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;

  // STATUS fields
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABANDONED = 3;
  localparam int CORE_IN_RESET = 4;

  // IRQ_STATUS fields
  localparam int IRQ_DONE = 0;
  localparam int IRQ_ABANDONED = 2;

  localparam int START_LIMIT = 500;
  localparam int TILE_LIMIT = 2000;

  // Clocks
  realtime core_period = 0.600;
  realtime fabric_period = 1.25;
  realtime core_high;
  realtime core_low;
  logic    core_clk = 1'b0;
  logic    fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $rtoi(core_period * 500.0 + 0.5) * 0.001;
    core_low = $rtoi(core_period * 1000.0 + 0.5) * 0.001 - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts at an unrelated phase
  initial begin
    #0.217;
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2);
      fabric_clk = 1'b0;
      #(fabric_period / 2);
    end
  end

  // Ports
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [255:0] op_tdata = '0;
  logic [31:0]  op_tkeep = '0;
  logic         op_tlast = 1'b0;
  logic         op_tvalid = 1'b0;
  logic         op_tready;
  logic [511:0] res_tdata;
  logic [63:0]  res_tkeep;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  scutum_spgemm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .op_tdata      (op_tdata),
    .op_tkeep      (op_tkeep),
    .op_tlast      (op_tlast),
    .op_tvalid     (op_tvalid),
    .op_tready     (op_tready),
    .res_tdata     (res_tdata),
    .res_tkeep     (res_tkeep),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  spg_ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // Failures
  int    errors = 0;
  string mode = "functional mode";

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s: %s", mode, message);
  endtask

  task automatic finish_bench();
    if (errors + u_ahb.protocol_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $fatal(1, "%0d checks failed", errors + u_ahb.protocol_errors);
  endtask

  // First core edge with op_tready high after a START
  logic    ready_watch = 1'b0;
  realtime ready_time;

  always @(posedge core_clk) begin
    if (ready_watch && op_tready === 1'b1) begin
      ready_time = $realtime;
      ready_watch = 1'b0;
    end
  end

  // Registers
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    u_ahb.read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h got an ERROR response", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic error;

    u_ahb.write(address, data, error);
    if (error) begin
      fail($sformatf("write of %h to 0x%03h got an ERROR response", data, address));
    end
  endtask

  // Polls STATUS until the field reads the given value
  task automatic wait_status(input int field, input logic value, input int limit, output logic [31:0] status);
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(STATUS, status);
      if (status[field] === value) begin
        return;
      end
      repeat (4) @(posedge fabric_clk);
    end
    fail($sformatf("STATUS bit %0d not %b after %0d reads (STATUS %h)", field, value, limit, status));
  endtask

  // Drops fabric_rst_n between edges and leaves it low
  task automatic hold_fabric_reset();
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    #(fabric_period * 0.4);
  endtask

  // Releases fabric_rst_n and drives the address phase at once, so that it meets the first cycle.
  // With test_mode = 1 no wait state is allowed, so the data phase ends at the second edge.
  task automatic first_cycle_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                      output logic [31:0] rdata, output logic error);
    logic    aborted;
    realtime begin_time;

    fabric_rst_n = 1'b1;
    #0.01;
    if (test_mode && ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout low after fabric_rst_n rose");
    end
    begin_time = $realtime;
    u_ahb.transfer(write, address, wdata, 3'b010, 1'b0, rdata, error, aborted);
    if (aborted) begin
      fail($sformatf("transfer to 0x%03h in the first cycle after the fabric reset aborted", address));
    end
    if (test_mode && !error && $realtime - begin_time > 2 * fabric_period) begin
      fail($sformatf("transfer to 0x%03h in the first cycle after the fabric reset took %0.2f ns", address,
                     $realtime - begin_time));
    end
  endtask

  // Both resets held, the core released first
  task automatic power_on(input logic test);
    logic [31:0] status;
    logic [31:0] id;

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = test;
    repeat (6) @(posedge fabric_clk);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(posedge fabric_clk);
    #(fabric_period * 0.4);
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    wait_status(CORE_IN_RESET, 1'b0, 50, status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS %h after power-on, expected 0", status));
    end
    reg_read(ID, id);
    if (id !== 32'h5347_0106) begin
      fail($sformatf("ID reads %h", id));
    end
    repeat (20) @(posedge fabric_clk);
  endtask

  // Empty job: one operand beat without elements, answered by an empty tile
  task automatic empty_job();
    logic [31:0] status;
    logic [31:0] irq_status;
    int          cycles;

    @(posedge core_clk);
    #0.05;
    op_tkeep = '0;
    op_tlast = 1'b1;
    op_tvalid = 1'b1;
    res_tready = 1'b1;
    do begin
      @(posedge core_clk);
    end while (op_tready !== 1'b1);
    #0.05;
    op_tvalid = 1'b0;
    op_tlast = 1'b0;

    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (res_tvalid !== 1'b1 && cycles < TILE_LIMIT);
    if (res_tvalid !== 1'b1) begin
      fail($sformatf("no result beat within %0d core cycles of the empty job", TILE_LIMIT));
      return;
    end
    if (res_tlast !== 1'b1 || res_tkeep !== 64'h0) begin
      fail($sformatf("empty job's tile: res_tlast %b, res_tkeep %h", res_tlast, res_tkeep));
    end
    #0.05;
    res_tready = 1'b0;

    wait_status(BUSY, 1'b0, 50, status);
    if (status !== 32'h1 << DONE) begin
      fail($sformatf("STATUS %h after the empty job, expected DONE alone", status));
    end
    reg_read(IRQ_STATUS, irq_status);
    if (irq_status !== 32'h1 << IRQ_DONE) begin
      fail($sformatf("IRQ_STATUS %h after the empty job, expected DONE alone", irq_status));
    end
    reg_write(IRQ_STATUS, 32'h7);
  endtask

  // Fabric resets alone while the core runs
  task automatic fabric_reset_alone(input logic test);
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic        error;
    realtime     start_time;
    int          cycles;

    mode = test ? "test mode" : "functional mode";
    power_on(test);

    // STATUS in the first cycle
    hold_fabric_reset();
    first_cycle_transfer(1'b0, STATUS, 32'h0, rdata, error);
    if (error) begin
      fail("read of STATUS in the first cycle after a fabric reset alone got an ERROR response");
    end
    else if (rdata[CORE_IN_RESET] !== 1'b0) begin
      fail($sformatf("STATUS in the first cycle after a fabric reset alone reads %h, CORE_IN_RESET set", rdata));
    end
    else if (rdata !== 32'h0) begin
      fail($sformatf("STATUS in the first cycle after a fabric reset alone reads %h, expected 0", rdata));
    end

    // START in the first cycle
    hold_fabric_reset();
    if (op_tready !== 1'b0) begin
      fail("op_tready high before START");
    end
    ready_watch = 1'b1;
    first_cycle_transfer(1'b1, CONTROL, 32'h1, rdata, error);
    start_time = $realtime;
    if (error) begin
      fail("START in the first cycle after a fabric reset alone got an ERROR response");
    end
    reg_read(STATUS, status);
    if (status[BUSY] !== 1'b1 || status[ABANDONED] !== 1'b0 || status[CORE_IN_RESET] !== 1'b0) begin
      fail($sformatf("STATUS %h after the START, expected BUSY without ABANDONED", status));
    end
    reg_read(IRQ_STATUS, irq_status);
    if (irq_status[IRQ_ABANDONED] !== 1'b0) begin
      fail($sformatf("IRQ_STATUS %h after the START, ABANDONED set", irq_status));
    end

    // The job takes operands
    cycles = 0;
    while (ready_watch && cycles < START_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (ready_watch) begin
      ready_watch = 1'b0;
      fail($sformatf("op_tready still low %0d core cycles after the START", START_LIMIT));
      return;
    end
    $display("%s: START taken in the first cycle after a fabric reset alone, op_tready high %0d core cycles later",
             mode, $rtoi((ready_time - start_time) / core_period));
    reg_read(STATUS, status);
    if (status !== 32'h1 << BUSY) begin
      fail($sformatf("STATUS %h while the job takes operands, expected BUSY alone", status));
    end
    reg_read(IRQ_STATUS, irq_status);
    if (irq_status !== 32'h0) begin
      fail($sformatf("IRQ_STATUS %h while the job takes operands, expected 0", irq_status));
    end

    empty_job();
  endtask

  initial begin
    $display("core period %0.3f ns, fabric period %0.3f ns", core_period, fabric_period);
    fabric_reset_alone(1'b0);
    fabric_reset_alone(1'b1);
    finish_bench();
  end

  // Watchdog
  initial begin
    #20000;
    fail("watchdog: run still going after 20 us");
    finish_bench();
  end

endmodule
