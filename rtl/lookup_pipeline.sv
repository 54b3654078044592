// Lookup pipeline, stages S1 to S5

module lookup_pipeline (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             granted_valid,
  input  logic             granted_bypass,
  input  logic [2:0]       granted_port,
  input  logic [87:0]      granted_data,
  input  logic             window_hit,
  input  logic             window_evict,
  output logic [1:0]       read_lookup,
  output logic [1:0][8:0]  read_index,
  output logic [1:0][8:0]  write_index,
  output logic [1:0][31:0] read_tag,
  output logic [1:0]       forward_match,
  output logic             stage_busy,
  output logic             lookup_occupied,
  output logic             verdict_valid,
  output logic [29:0]      verdict_data,
  output logic             evt_evict
);

  logic [63:0] signature;
  logic [31:0] folded;
  logic [31:0] stored_tag;
  logic [4:1]  stage_valid;
  logic [4:1]  stage_lookup;
  logic [27:0] meta_s2;
  logic [27:0] meta_s4;

  // Fold the bits above the index into the stored tag
  assign signature  = granted_data[63:0];
  assign folded     = signature[40:9] ^ {9'b0, signature[63:41]};
  assign stored_tag = (folded == '0) ? 32'd1 : folded;

  // Stage valid bits, all lookups and those that read the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_lookup  <= '0;
      read_lookup   <= '0;
      verdict_valid <= 1'b0;
    end else begin
      stage_valid   <= {stage_valid[3:1], granted_valid};
      stage_lookup  <= {stage_lookup[3:1], granted_valid && !granted_bypass};
      read_lookup   <= {2{granted_valid && !granted_bypass}};
      verdict_valid <= stage_valid[4];
    end
  end

  // Index and tag, one copy for each ring half
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (granted_valid) begin
        read_index[half] <= signature[8:0];
        read_tag[half]   <= stored_tag;
      end
      if (stage_lookup[2]) begin
        write_index[half] <= read_index[half];
      end
    end

    // Flag the next lookup when it reads the row that this write targets
    assign forward_match[half] = stage_lookup[4] && stage_lookup[2] && read_index[half] == write_index[half];
  end

  // Carry bypass, port and tag every second stage. Grants come at least two
  // cycles apart, so each of these registers holds its lookup long enough.
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      meta_s2 <= {granted_bypass, granted_port, granted_data[87:64]};
    end
    if (stage_valid[3]) begin
      meta_s4 <= meta_s2;
    end
  end

  // Verdict register
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      verdict_data <= {window_evict && !window_hit, meta_s4[27], window_hit, meta_s4[26:0]};
    end
  end

  assign evt_evict       = verdict_valid && verdict_data[29];
  assign stage_busy      = granted_valid || (|stage_valid) || verdict_valid;
  assign lookup_occupied = (granted_valid && !granted_bypass) || (|stage_lookup);

endmodule
