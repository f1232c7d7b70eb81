// Unit test of act_level_store: random write and read streams on the ring
module tb_act_level_store #(
  parameter int LANES = 4
);
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic write = 1'b0;
  logic [9:0] write_addr = '0;
  logic [63:0] write_data = '0;
  logic read = 1'b0;
  logic read_enable = 1'b0;
  logic [9:0] read_addr = '0;
  logic [63:0] rdata;

  always #1 clk = ~clk;

  act_level_store #(.LANES(LANES)) dut (.*);

  logic [63:0] expected [1024];
  int written = 0;
  int issued = 0;
  int checked = 0;
  int errors = 0;
  int blocked = 0;
  bit broken = 1'b0;
  bit pending [2];
  logic [63:0] pending_data [2];

  initial begin
    broken = $test$plusargs("break");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    // Writes run ahead of reads within the ring; both streams stall at random.
    for (int cycle = 0; cycle < 40000; cycle++) begin
      @(negedge clk);
      // With two lanes a word comes at most every other cycle
      write = written - issued < 1024 && $urandom_range(0, 3) != 0 && (LANES == 4 || !write);
      write_data = {$urandom, $urandom};
      write_addr = 10'(written);
      // With two lanes the reads pause now and then, so that they do not trail the
      // writes at a fixed distance and meet the slot's macro.
      read = issued < written - 2 && $urandom_range(0, 4) != 0 && (LANES == 4 || cycle % 256 < 128);
      read_enable = read && $urandom_range(0, 7) != 0;
      read_addr = 10'(issued);
      @(posedge clk);
      if (write) begin
        expected[written % 1024] = write_data;
        written++;
      end
      if (read) begin
        issued++;
      end
    end
    @(negedge clk);
    write = 1'b0;
    read = 1'b0;
    repeat (4) @(posedge clk);
    $display("checked %0d reads of %0d words written, %0d writes held back by a read", checked, written, blocked);
    if (errors == 0 && checked > 10000 && blocked > 1000) $display("PASS tb_act_level_store");
    else $display("FAIL tb_act_level_store: %0d errors", errors);
    $finish;
  end

  // Writes that wait a cycle for their macro
  if (LANES == 4) begin : gen_own_slots
    always @(posedge clk) begin
      if (!rst && read && dut.slot_valid[read_addr[1:0]]) blocked++;
    end
  end else begin : gen_one_slot
    always @(posedge clk) begin
      if (!rst && read && dut.slot_valid[0] && dut.slot_addr[0][1:0] == read_addr[1:0]) blocked++;
    end
  end

  // Read data arrives two cycles after the address
  always @(posedge clk) begin
    if (pending[1]) begin
      checked++;
      if (rdata !== (broken ? ~pending_data[1] : pending_data[1])) begin
        errors++;
        if (errors < 10) $display("ERROR read %0d: got %h want %h", checked, rdata, pending_data[1]);
      end
    end
    pending[1] <= pending[0];
    pending_data[1] <= pending_data[0];
    pending[0] <= read & read_enable;
    pending_data[0] <= expected[read_addr];
  end
endmodule
