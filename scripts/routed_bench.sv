`timescale 1ns/1ps

module routed_bench;
  corsica_bpm_tb bench ();

  int results = 0;
  int unmatched = 0;
  int latency_low = 0;
  int latency_high = 0;
  int previous = 0;

`ifndef VERILATOR
  string delay_table;

  initial
    if ($value$plusargs("delays=%s", delay_table))
      $routed_annotate(delay_table, bench.dut);
`endif

  // latency of every result the bench takes, from its sample records
  always @(bench.result_count) begin
    int latency;
    if (bench.result_count == previous + 1) begin
      if (previous < bench.expected_count) begin
        latency = int'(bench.clk_edges - bench.stimulus_edge[bench.expected_index[previous]]);
        if (results == 0 || latency < latency_low)
          latency_low = latency;
        if (results == 0 || latency > latency_high)
          latency_high = latency;
        results++;
      end else begin
        unmatched++;
      end
    end
    previous = bench.result_count;
  end

  final
    $display("ROUTED results %0d latency %0d %0d unmatched %0d", results, latency_low, latency_high, unmatched);
endmodule
