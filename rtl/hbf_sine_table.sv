// Sine and cosine of a 10-bit angle from the quarter-wave table
module hbf_sine_table (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic [9:0]         angle,
  output logic signed [15:0] sin_value,
  output logic signed [15:0] cos_value
);

  logic       table_load;
  logic [8:0] sin_index;
  logic [8:0] cos_index;
  logic       sin_negate;
  logic       cos_negate;
  logic [8:0] offset;
  logic [8:0] mirror;

  // Quadrant fold
  assign offset = {1'b0, angle[7:0]};
  assign mirror = 9'd256 - offset;

  always_ff @(posedge clk) begin
    if (load) begin
      sin_index <= angle[8] ? mirror : offset;
      cos_index <= angle[8] ? offset : mirror;
      sin_negate <= angle[9];
      cos_negate <= angle[9] ^ angle[8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_load <= 1'b0;
    end else begin
      table_load <= load;
    end
  end

  // Table and sign
  logic signed [15:0] sin_folded;
  logic signed [15:0] cos_folded;

  assign sin_folded = hbf_tables_pkg::quarter_sine(sin_index);
  assign cos_folded = hbf_tables_pkg::quarter_sine(cos_index);

  always_ff @(posedge clk) begin
    if (table_load) begin
      sin_value <= sin_negate ? -sin_folded : sin_folded;
      cos_value <= cos_negate ? -cos_folded : cos_folded;
    end
  end

endmodule
