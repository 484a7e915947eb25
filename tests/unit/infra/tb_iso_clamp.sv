// Isolation clamps: pass while iso_en is low, 0 while it is high, also for unknown inputs
module tb_iso_clamp;

  localparam int WIDTH = 109;

  logic             iso_en;
  logic [WIDTH-1:0] region_out;
  logic [WIDTH-1:0] clamped;

  qsic_iso_clamp #(
    .WIDTH (WIDTH)
  ) u_iso_clamp (
    .iso_en     (iso_en),
    .region_out (region_out),
    .clamped    (clamped)
  );

  int errors = 0;

  initial begin
    for (int trial = 0; trial < 64; trial++) begin
      iso_en = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        region_out[i] = 1'($urandom);
      end
      #1;
      if (clamped !== region_out) begin
        errors++;
        $display("iso_en low: %h passed as %h", region_out, clamped);
      end
      iso_en = 1'b1;
      #1;
      if (clamped !== '0) begin
        errors++;
        $display("iso_en high: %h gave %h", region_out, clamped);
      end
    end

    // a region without power drives unknown levels
    iso_en = 1'b1;
    region_out = 'x;
    #1;
    if (clamped !== '0) begin
      errors++;
      $display("unknown region outputs gave %h", clamped);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
