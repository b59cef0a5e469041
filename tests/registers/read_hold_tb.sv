`timescale 1ns/1ps
// Register read data held through the acknowledge while the register behind it keeps changing
module read_hold_tb;

  localparam int RESET_CYCLES = 8;
  localparam int ACCESSES = 40;
  localparam int WATCHDOG_CYCLES = 5000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic request = 1'b0;
  logic [31:0] read_data = '0;

  logic ack;
  logic [31:0] ack_data;
  logic access;

  always #0.5 clk = ~clk;

  // A register that steps in every cycle, as a busy statistics counter does
  always_ff @(posedge clk) begin
    read_data <= read_data + 32'd1;
  end

  spray_register_access u_access (
    .clk(clk),
    .rst(rst),
    .core_rst(1'b0),
    .scan_en(1'b0),
    .request(request),
    .ack(ack),
    .ack_data(ack_data),
    .access(access),
    .read_data(read_data)
  );

  int errors = 0;
  int checked = 0;
  logic [31:0] expected;
  bit expecting = 1'b0;

  // The access edge takes read_data, and ack_data must keep it while ack is up
  always @(posedge clk) begin
    if (expecting && ack) begin
      checked++;
      if (ack_data !== expected) begin
        errors++;
        if (errors <= 10) $error("ack_data %h while ack is up, expected %h", ack_data, expected);
      end
    end
    if (access) begin
      expected = read_data;
      expecting = 1'b1;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    for (int index = 0; index < ACCESSES; index++) begin
      request <= 1'b1;
      wait (ack === 1'b1);
      repeat (2 + index % 5) @(posedge clk);
      request <= 1'b0;
      wait (ack === 1'b0);
      expecting = 1'b0;
      repeat (1 + index % 3) @(posedge clk);
    end

    $display("read_hold: %0d accesses, %0d acknowledged cycles checked, %0d errors", ACCESSES, checked, errors);
    if (errors == 0 && checked >= 2 * ACCESSES) begin
      $display("READ HOLD PASS");
      $finish;
    end
    $display("READ HOLD FAIL");
    $fatal(1, "read_hold: %0d errors, %0d cycles checked", errors, checked);
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "read_hold: watchdog");
  end

endmodule
