// Scan shift bench of a final netlist: every chain shifts several patterns end to end
module scan_tb #(
  parameter int CHAINS = 4,
  parameter int LONGEST = 1024
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHIFTS = 2 * LONGEST;
  localparam int PATTERNS = 5;

  // Every clock, reset and scan control of the netlist is tied to these in the
  // generated instance, with every reset pin held inactive.
  logic              clock = 0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  `include "scan_dut.svh"

  int lengths [CHAINS];
  bit pattern [CHAINS][SHIFTS];
  bit seen [CHAINS][SHIFTS];
  int failures = 0;

  function automatic string pattern_name(input int kind);
    case (kind)
      0: return "random";
      1: return "ones";
      2: return "zeros";
      3: return "ones in odd chains";
      default: return "ones in even chains";
    endcase
  endfunction

  // The shift after which the pattern comes out, judged on at least 64 bits; 0 for none
  function automatic int emerging_shift(input int chain);
    for (int delay = 1; delay <= SHIFTS - 64; delay++) begin
      bit match = 1;
      for (int shift = delay - 1; shift < SHIFTS && match; shift++)
        match = seen[chain][shift] == pattern[chain][shift + 1 - delay];
      if (match)
        return delay;
    end
    return 0;
  endfunction

  // A chain of length L shows bit k of the pattern after shift k + L, so bits 0 to L - 1
  // come out on shifts L to 2L - 1 (indices L - 1 to 2L - 2 of seen).
  task automatic compare(input int kind);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = lengths[chain];
      int wrong = 0;
      int first = -1;
      for (int bit_index = 0; bit_index < length; bit_index++) begin
        if (seen[chain][bit_index + length - 1] != pattern[chain][bit_index]) begin
          wrong++;
          if (first < 0)
            first = bit_index;
        end
      end
      if (wrong > 0) begin
        failures++;
        if (kind == 0)
          $display("SCAN FAIL chain %0d, %s pattern: %0d of %0d bits wrong, first at bit %0d; the pattern comes out after %0d shifts (0: never), expected %0d",
                   chain, pattern_name(kind), wrong, length, first, emerging_shift(chain), length);
        else
          $display("SCAN FAIL chain %0d, %s pattern: %0d of %0d bits wrong, first at bit %0d",
                   chain, pattern_name(kind), wrong, length, first);
      end
    end
  endtask

  // 25 MHz shift clock; inputs change and outputs are read while it is low
  initial begin
    string lengths_file;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] > LONGEST) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", chain, lengths_file);
        $finish;
      end
    end

    for (int kind = 0; kind < PATTERNS; kind++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int shift = 0; shift < SHIFTS; shift++) begin
          case (kind)
            0: pattern[chain][shift] = 1'($urandom);
            1: pattern[chain][shift] = 1;
            2: pattern[chain][shift] = 0;
            3: pattern[chain][shift] = 1'(chain);
            default: pattern[chain][shift] = 1'(chain + 1);
          endcase
        end
      end

      for (int shift = 0; shift < SHIFTS; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          chain_in[chain] = pattern[chain][shift];
        #10 clock = 1;
        #20 clock = 0;
        for (int chain = 0; chain < CHAINS; chain++)
          seen[chain][shift] = chain_out[chain];
        #10;
      end

      compare(kind);
    end

    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d patterns", CHAINS, PATTERNS);
    else
      $display("SCAN FAIL %0d chain patterns wrong", failures);
    $finish;
  end

endmodule
