`timescale 1ns/10ps
module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int EXTRA = 128
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int cycles;
  int misses;

  initial begin
    clk = 1'b0;
    scan_in = '0;

    // lengths and polarities traced from the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), polarity)) begin
        $fatal(1, "no traced length for chain %0d", chain);
      end
      invert[chain] = polarity != 0;
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles += EXTRA;

    // shift
    // each low phase drives a random bit into every chain and samples the chain ends, which by then
    // show the bit that entered each chain its length in cycles earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] != (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            wrong[chain]++;
          end
        end
      end
      #2;
      clk = 1'b1;
      #5;
    end

    // results
    misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] < EXTRA) begin
        misses++;
      end
    end
    if (misses != 0) begin
      $error("scan shift: %0d of %0d chains FAIL", misses, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
