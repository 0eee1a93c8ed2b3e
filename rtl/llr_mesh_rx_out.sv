// Mesh receive output

module llr_mesh_rx_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         deliver_valid,
  output logic         deliver_ready,
  input  logic [511:0] deliver_data,
  input  logic         deliver_last,

  input  logic         poisoned_valid,
  output logic         poisoned_ready,
  input  logic [63:0]  poisoned_header,

  output logic         mesh_rx_valid,
  input  logic         mesh_rx_ready,
  output logic [511:0] mesh_rx_data,
  output logic         mesh_rx_poison
);

  localparam int GROUPS = 8;

  logic              grant_poison;
  logic [GROUPS-1:0] grant_select;
  logic              inside_flit;
  logic [1:0]        poison_beat;
  logic              source_valid;
  logic              source_last;
  logic              other_valid;
  logic [511:0]      source_data;
  logic              space;
  logic              push;
  logic              boundary;

  logic              skid_valid;
  logic [GROUPS-1:0] skid_select;
  logic [511:0]      skid_data;
  logic              skid_poison;
  logic              skid_clk;
  logic              output_load;
  logic              output_fill;
  logic              output_clk;

  // Offer the granted source
  assign source_valid = grant_poison ? inside_flit || poisoned_valid : deliver_valid;
  assign source_last = grant_poison ? poison_beat == 2'd3 : deliver_last;
  assign other_valid = grant_poison ? deliver_valid : poisoned_valid;

  assign space = !skid_valid;
  assign push = source_valid && space;
  assign deliver_ready = space && !grant_poison;
  assign poisoned_ready = space && grant_poison && !inside_flit;

  // Build the beat, zero except the header of a poisoned completion
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      source_data[64*group +: 64] = grant_select[group] ? 64'd0 : deliver_data[64*group +: 64];
    end
    if (grant_select[0] && !inside_flit) begin
      source_data[63:0] = poisoned_header;
    end
  end

  // Switch sources only between flits
  // A finished flit hands over to the other source when it waits, so neither source can starve the other.
  assign boundary = push ? source_last : !inside_flit && !source_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_poison <= 1'b0;
      inside_flit <= 1'b0;
      poison_beat <= '0;
    end else begin
      if (push) begin
        inside_flit <= !source_last;
      end
      if (push && grant_poison) begin
        poison_beat <= poison_beat + 2'd1;
      end
      if (boundary && other_valid) begin
        grant_poison <= !grant_poison;
      end
    end
  end

  // Replicate the grant for the wide multiplexer
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_select <= '0;
    end else if (boundary && other_valid) begin
      grant_select <= {GROUPS{!grant_poison}};
    end
  end

  // Track the output and skid registers
  assign output_load = !mesh_rx_valid || mesh_rx_ready;
  assign output_fill = output_load && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_rx_valid <= 1'b0;
      mesh_rx_poison <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= '0;
    end else if (output_load) begin
      mesh_rx_valid <= skid_valid || push;
      mesh_rx_poison <= skid_valid ? skid_poison : push && grant_poison;
      skid_valid <= 1'b0;
      skid_select <= '0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_select <= '1;
    end
  end

  // Load the skid register with every beat taken, which keeps mesh_rx_ready off its enable
  llr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= source_data;
    skid_poison <= grant_poison;
  end

  // Load the output register from the skid register first
  llr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_fill),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      mesh_rx_data[64*group +: 64] <= skid_select[group] ? skid_data[64*group +: 64] : source_data[64*group +: 64];
    end
  end

endmodule
