// Scan flush through every chain of the ssf netlist
`timescale 1ns/10ps

module scan_flush_tb;

  localparam integer CHAINS = 16;
  localparam integer PATTERN = 256;
  localparam integer MARGIN = 64;
  localparam integer DEPTH = 4096;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b1;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  ssf dut (
`include "scan_flush_ports.vh"
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  integer chain_count;
  integer chain_length [0:CHAINS-1];
  integer chain_invert [0:CHAINS-1];
  reg [DEPTH-1:0] stimulus [0:CHAINS-1];
  reg [DEPTH-1:0] response [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer delay;
  integer polarity;
  integer offset;
  integer measured;
  integer measured_invert;
  integer mismatches;
  integer unknown;
  integer failures;
  integer group;
  reg [CHAINS-1:0] active;
  reg [31:0] lfsr;
  reg [DEPTH-1:0] bits;
  reg [DEPTH-1:0] seen;

  initial begin
`include "scan_flush_chains.vh"

    failures = 0;

    // Chain group
    // Chains outside the group shift in constant zeros and fall quiet behind
    // them, which lets four groups run side by side at a fraction of the cost.
    active = {CHAINS{1'b1}};
    if ($value$plusargs("group=%d", group)) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        active[chain] = (chain / 4 == group);
      end
    end
    if (chain_count != CHAINS) begin
      $display("list has %0d chains, expected %0d", chain_count, CHAINS);
      failures = failures + 1;
    end

    // Patterns
    // Each chain starts with runs of zeros, ones and alternating bits,
    // followed by its own pseudo-random sequence.
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      lfsr = 32'h1D87_2B41 ^ (chain * 32'h9E37_79B9);
      for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (cycle < 32) begin
          bits[cycle] = 1'b0;
        end else if (cycle < 64) begin
          bits[cycle] = 1'b1;
        end else if (cycle < 96) begin
          bits[cycle] = cycle[0];
        end else begin
          bits[cycle] = lfsr[0];
        end
      end
      stimulus[chain] = bits;
    end
    cycles = longest + MARGIN + PATTERN;
    if (cycles > DEPTH) begin
      $display("longest chain %0d does not fit %0d cycles", longest, DEPTH);
      $display("SCAN_FLUSH FAIL");
      $finish;
    end

    // Reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);

    // Shift
    // Sampled before each new bit goes in, so response[cycle] is the chain
    // output after cycle shifts.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = active[chain] & stimulus[chain][cycle];
      end
    end

    // Compare
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (active[chain]) begin
        bits = stimulus[chain];
        seen = response[chain];

        // The delay that explains every bit from there to the end is the
        // measured length. The window is at least PATTERN bits long.
        measured = -1;
        measured_invert = 0;
        for (delay = 1; delay <= cycles - PATTERN && measured < 0; delay = delay + 1) begin
          for (polarity = 0; polarity < 2 && measured < 0; polarity = polarity + 1) begin
            offset = delay;
            while (offset < cycles && seen[offset] === (bits[offset - delay] ^ polarity[0])) begin
              offset = offset + 1;
            end
            if (offset == cycles) begin
              measured = delay;
              measured_invert = polarity;
            end
          end
        end

        mismatches = 0;
        unknown = 0;
        for (cycle = chain_length[chain]; cycle < cycles; cycle = cycle + 1) begin
          if (seen[cycle] === 1'bx || seen[cycle] === 1'bz) begin
            unknown = unknown + 1;
          end else if (seen[cycle] !== (bits[cycle - chain_length[chain]] ^ chain_invert[chain][0])) begin
            mismatches = mismatches + 1;
          end
        end

        if (chain_length[chain] > 0 && measured == chain_length[chain] && measured_invert == chain_invert[chain] && mismatches == 0 && unknown == 0) begin
          $display("chain %2d  length %4d  measured %4d  inverted %0d  PASS", chain, chain_length[chain], measured, measured_invert);
        end else begin
          failures = failures + 1;
          $display("chain %2d  length %4d  measured %4d  inverted %0d  expected %0d  mismatches %0d  unknown %0d  FAIL",
                   chain, chain_length[chain], measured, measured_invert, chain_invert[chain], mismatches, unknown);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN_FLUSH PASS");
    end else begin
      $display("SCAN_FLUSH FAIL");
    end
    $finish;
  end

endmodule
