// ============================================================================
// droop_sensor.sv
// Behavioural model of the droop and temperature sensor
// ============================================================================

module droop_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       mode,
  input  logic [7:0] threshold,
  output logic [9:0] code,
  output logic       code_valid,
  output logic       alarm
);

  import droop_sensor_stim_pkg::*;

  // Two-state storage starts at zero, so the pins are never unknown before
  // the first clock edge.
  bit   [2:0] edge_count;
  int         position;
  bit   [9:0] code_reg;
  bit         valid_reg;
  bit         alarm_reg;
  logic [9:0] next_code;
  int         next_position;

  // --------------------------------------------------------------------------
  // Code source
  // --------------------------------------------------------------------------
  // The mode pin selects what the analog block converts, which the model
  // does not distinguish: both modes read the stimulus package.
  always_comb begin
    if (use_sequence && sequence_length > 0 && position < MAX_CODES)
      next_code = code_sequence[position];
    else
      next_code = fixed_code;

    if (position + 1 >= sequence_length || position + 1 >= MAX_CODES)
      next_position = 0;
    else
      next_position = position + 1;
  end

  // --------------------------------------------------------------------------
  // Conversion every eight edges
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!enable) begin
      edge_count <= 3'd0;
      code_reg   <= 10'd0;
      valid_reg  <= 1'b0;
      alarm_reg  <= 1'b0;
    end else if (edge_count == 3'd7) begin
      edge_count      <= 3'd0;
      code_reg        <= next_code;
      valid_reg       <= 1'b1;
      alarm_reg       <= next_code < {threshold, 2'b00};
      position        <= use_sequence ? next_position : 0;
      codes_presented <= codes_presented + 1;
    end else begin
      edge_count <= edge_count + 3'd1;
      valid_reg  <= 1'b0;
    end
  end

  assign code       = code_reg;
  assign code_valid = valid_reg;
  assign alarm      = alarm_reg;

  logic unused_mode;
  assign unused_mode = mode;

endmodule
