// ===========================================================================
// scan_flush.svh  Chain list reader and flush test
// ===========================================================================

// The including bench declares CHAINS, SHIFT_HALF_NS, scan_clock, scan_en,
// scan_in and scan_out.

localparam int PATTERN_BITS = 64;

int chain_length    [CHAINS];
bit chain_inverting [CHAINS];
int errors;

function automatic void read_chain_file(string file_name, int base);
  int    handle;
  int    index;
  int    length;
  int    inverting;
  string line;

  handle = $fopen(file_name, "r");
  if (handle == 0) begin
    $fatal(1, "scan: no chain list %s", file_name);
  end
  while ($fgets(line, handle) > 0) begin
    if ($sscanf(line, "chain %d %d %d", index, length, inverting) == 3) begin
      if (base + index >= CHAINS) begin
        $fatal(1, "scan: chain %0d of %s has no port", index, file_name);
      end
      chain_length[base + index]    = length;
      chain_inverting[base + index] = inverting[0];
    end
  end
  $fclose(handle);
endfunction

function automatic int longest_chain();
  int longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (chain_length[chain] == 0) begin
      $fatal(1, "scan: chain %0d is not in the chain lists", chain);
    end
    longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
  end
  return longest;
endfunction

task automatic shift_edge(input logic [CHAINS-1:0] bits);
  scan_in = bits;
  #(SHIFT_HALF_NS * 1ns);
  scan_clock = 1'b1;
  #(SHIFT_HALF_NS * 1ns);
  scan_clock = 1'b0;
endtask

// Flush: after edge e a chain of length L shows the bit sent at edge
// e - L + 1, inverted when L is odd
task automatic flush();
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] bits;
  int                shifts;
  int                checked;
  int                failed [CHAINS];

  shifts  = longest_chain() + PATTERN_BITS;
  checked = 0;
  scan_en = 1'b1;
  for (int edge_index = 0; edge_index < shifts; edge_index++) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = (edge_index < 4) ? edge_index[1] : 1'($urandom);
    end
    sent.push_back(bits);
    shift_edge(bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first = chain_length[chain] - 1;
      if (edge_index >= first && edge_index < first + PATTERN_BITS) begin
        logic expected = sent[edge_index - first][chain] ^ chain_inverting[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          if (failed[chain] == 0) begin
            $display("scan: chain %0d (%0d flops) gave %b after shift %0d, expected %b",
                     chain, chain_length[chain], scan_out[chain], edge_index + 1, expected);
          end
          failed[chain]++;
        end
      end
    end
  end

  for (int chain = 0; chain < CHAINS; chain++) begin
    if (failed[chain] != 0) begin
      errors++;
    end
  end
  $display("scan: flush of %0d chains of up to %0d flops, %0d bits compared, %0d chains failed",
           CHAINS, longest_chain(), checked, errors);
endtask
