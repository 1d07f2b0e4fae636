// Every entry of the lane's cosine and sine table against the reference model
module trig_tb;

  logic [7:0]        index;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic [15:0]       expected [256];
  string             table_file;
  int                errors = 0;

  desp_lane_trig dut (
    .index  (index),
    .cosine (cosine),
    .sine   (sine)
  );

  initial begin
    if (!$value$plusargs("table=%s", table_file)) begin
      $error("BENCH FAIL: no +table=FILE");
      $finish;
    end
    $readmemh(table_file, expected);
    for (int m = 0; m < 256; m++) begin
      index = 8'(m);
      #1;
      if ({cosine, sine} !== expected[m]) begin
        errors++;
        $display("MISMATCH index %0d: cos %0d sin %0d, model %04h", m, cosine, sine, expected[m]);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS: 256 table entries compared with the model");
    end else begin
      $error("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
