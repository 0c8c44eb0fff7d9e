module front_sram_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  // ROAD MEMORY
  logic        ren;
  logic [5:0]  raddr;
  logic [63:0] rdata;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  sram_road u_road (
    .clk     (clk),
    .scan_en (1'b0),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .wmask   (wmask)
  );

  // CONSTANT MEMORY
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] cwdata;
  logic [63:0] crdata;

  // The testbench sets the next values on the falling edge, and registers put them
  // on the macro inputs at the rising edge, as in the design.
  logic        ren_next = 1'b0;
  logic [5:0]  raddr_next = '0;
  logic        wen_next = 1'b0;
  logic [5:0]  waddr_next = '0;
  logic [63:0] wdata_next = '0;
  logic [63:0] wmask_next = '0;
  logic        ce_next = 1'b0;
  logic        we_next = 1'b0;
  logic [7:0]  addr_next = '0;
  logic [63:0] cwdata_next = '0;

  always_ff @(posedge clk) begin
    ren <= ren_next;
    raddr <= raddr_next;
    wen <= wen_next;
    waddr <= waddr_next;
    wdata <= wdata_next;
    wmask <= wmask_next;
    ce <= ce_next;
    we <= we_next;
    addr <= addr_next;
    cwdata <= cwdata_next;
  end

  sram_const u_const (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (cwdata),
    .rdata   (crdata)
  );

  function automatic logic [63:0] pattern(int row);
    return {32'(row) * 32'h9e37_79b9, ~(32'(row) * 32'h85eb_ca6b)};
  endfunction

  task automatic check(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  // A request set at one falling edge is on the macro pins for the next cycle, so
  // its read data is seen two falling edges later.
  initial begin
    logic [63:0] model [64];

    // fill every row, one write per cycle
    for (int row = 0; row < 64; row++) begin
      step();
      wen_next = 1'b1;
      waddr_next = 6'(row);
      wdata_next = pattern(row);
      wmask_next = '1;
      model[row] = pattern(row);
    end
    step();
    wen_next = 1'b0;

    // back-to-back reads
    for (int row = 0; row < 66; row++) begin
      if (row >= 2) begin
        check($sformatf("read row %0d", row - 2), rdata, model[row - 2]);
      end
      ren_next = (row < 64);
      raddr_next = 6'(row);
      step();
    end

    // masked write
    wen_next = 1'b1;
    waddr_next = 6'd5;
    wdata_next = 64'h0123_4567_89ab_cdef;
    wmask_next = 64'h0000_ffff_0000_00ff;
    model[5] = (model[5] & ~wmask_next) | (wdata_next & wmask_next);
    step();
    wen_next = 1'b0;
    ren_next = 1'b1;
    raddr_next = 6'd5;
    step();
    ren_next = 1'b0;
    step();
    check("masked write", rdata, model[5]);

    // a read and a write of one row on one edge return the old word
    ren_next = 1'b1;
    raddr_next = 6'd7;
    wen_next = 1'b1;
    waddr_next = 6'd7;
    wdata_next = 64'hdead_beef_cafe_f00d;
    wmask_next = '1;
    step();
    wen_next = 1'b0;
    step();
    check("same-edge read", rdata, model[7]);
    model[7] = 64'hdead_beef_cafe_f00d;
    ren_next = 1'b0;
    step();
    check("read after write", rdata, model[7]);

    // read data holds while other rows are written
    for (int row = 10; row < 20; row++) begin
      wen_next = 1'b1;
      waddr_next = 6'(row);
      wdata_next = ~pattern(row);
      wmask_next = '1;
      model[row] = ~pattern(row);
      step();
      check("read data held", rdata, model[7]);
    end
    wen_next = 1'b0;
    ren_next = 1'b1;
    raddr_next = 6'd12;
    step();
    ren_next = 1'b0;
    step();
    check("row 12 rewritten", rdata, model[12]);

    // constant memory: a write cycle leaves the read data alone
    for (int word = 0; word < 256; word++) begin
      ce_next = 1'b1;
      we_next = 1'b1;
      addr_next = 8'(word);
      cwdata_next = pattern(word + 64);
      step();
    end
    we_next = 1'b0;
    addr_next = 8'd200;
    step();
    ce_next = 1'b0;
    step();
    check("constant word 200", crdata, pattern(264));
    ce_next = 1'b1;
    we_next = 1'b1;
    addr_next = 8'd3;
    cwdata_next = '0;
    step();
    ce_next = 1'b0;
    we_next = 1'b0;
    step();
    check("constant read data after write", crdata, pattern(264));
    for (int word = 0; word < 256; word += 17) begin
      ce_next = 1'b1;
      addr_next = 8'(word);
      step();
      ce_next = 1'b0;
      step();
      check($sformatf("constant word %0d", word), crdata, (word == 3) ? 64'd0 : pattern(word + 64));
    end

    if (errors == 0) begin
      $display("PASS front_sram_tb");
    end
    else begin
      $fatal(1, "FAIL front_sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
