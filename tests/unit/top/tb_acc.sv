// Unit bench for txe_acc: bank data and the read timing seen by the partition
module tb_acc;
  import txe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.444 clk = !clk;

  logic [BANKS-1:0]             acc_ce;
  logic [BANKS-1:0]             acc_we;
  logic [BANKS*BANK_ADDR_W-1:0] acc_addr;
  logic [BANKS*WORD_W-1:0]      acc_wdata;
  logic [BANKS*WORD_W-1:0]      acc_rdata;

  txe_acc dut (.*);

  logic [WORD_W-1:0] model [BANKS][256];
  logic              read_due [BANKS][4];
  logic [WORD_W-1:0] read_word [BANKS][4];
  int                errors;
  int                reads_checked;
  int                cycle;

  // The access leaves the partition in cycle t and its read data is at
  // the partition's input register in cycle t + 3.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      acc_ce <= '0;
      acc_we <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int stage = 0; stage < 4; stage++) begin
          read_due[bank][stage] = 1'b0;
        end
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_due[bank][3] && acc_rdata[bank*WORD_W +: WORD_W] !== read_word[bank][3]) begin
          errors++;
          $display("ERROR bank %0d read %h, expected %h", bank, acc_rdata[bank*WORD_W +: WORD_W], read_word[bank][3]);
        end
        if (read_due[bank][3]) begin
          reads_checked++;
        end
        for (int stage = 3; stage > 0; stage--) begin
          read_due[bank][stage] = read_due[bank][stage-1];
          read_word[bank][stage] = read_word[bank][stage-1];
        end
        read_due[bank][0] = 1'b0;
        if ($urandom_range(3) != 0) begin
          logic [7:0] row;
          logic [63:0] word;
          row = 8'($urandom_range(15));
          word = {$urandom(), $urandom()};
          acc_ce[bank] <= 1'b1;
          acc_addr[bank*BANK_ADDR_W +: BANK_ADDR_W] <= row;
          if (cycle < 40 || $urandom_range(1) == 0) begin
            acc_we[bank] <= 1'b1;
            acc_wdata[bank*WORD_W +: WORD_W] <= word;
            model[bank][row] = word;
          end else begin
            acc_we[bank] <= 1'b0;
            read_due[bank][0] = 1'b1;
            read_word[bank][0] = model[bank][row];
          end
        end else begin
          acc_ce[bank] <= 1'b0;
          acc_we[bank] <= 1'b0;
        end
      end
    end
  end

  initial begin
    errors = 0;
    reads_checked = 0;
    cycle = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (5000) @(negedge clk);
    $display("%0d reads checked", reads_checked);
    if (errors == 0 && reads_checked > 1000) begin
      $display("PASS tb_acc");
    end else begin
      $display("FAIL tb_acc: %0d errors", errors);
    end
    $finish;
  end

endmodule
