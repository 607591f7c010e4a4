module merge_file (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       swap,
  input  logic       swap_request,
  input  logic       add,
  input  logic [8:0] add_absorbed,
  input  logic [8:0] add_survivor,
  output logic       full,

  input  logic [8:0] previous_label,
  output logic [8:0] previous_root,
  input  logic [8:0] current_label,
  output logic [8:0] current_root,

  output logic       clock_request
);

  logic [31:0]      current_valid;
  logic [31:0][8:0] current_absorbed;
  logic [31:0][8:0] current_survivor;
  logic [4:0]       current_count;
  logic [31:0]      previous_valid;
  logic [31:0][8:0] previous_absorbed;
  logic [31:0][8:0] previous_survivor;
  logic             current_clk;
  logic             previous_clk;

  assign full = current_valid[31];
  // swap_request is a register that is 1 whenever swap can be; swap itself fans out to every file entry
  assign clock_request = add | swap_request;

  clock_gate gate_current (.clk(clk), .enable(add | swap), .test_enable(scan_en), .gated_clk(current_clk));
  clock_gate gate_previous (.clk(clk), .enable(swap), .test_enable(scan_en), .gated_clk(previous_clk));

  // append and repoint, so the file stays flat
  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= '0;
      current_absorbed <= '0;
      current_survivor <= '0;
      current_count <= 5'd0;
    end else if (swap) begin
      current_valid <= '0;
      current_count <= 5'd0;
    end else begin
      current_count <= current_count + 5'd1;
      for (int i = 0; i < 32; i++) begin
        if (current_count == 5'(i)) begin
          current_valid[i] <= 1'b1;
          current_absorbed[i] <= add_absorbed;
          current_survivor[i] <= add_survivor;
        end else if (current_valid[i] && current_survivor[i] == add_absorbed) begin
          current_survivor[i] <= add_survivor;
        end
      end
    end
  end

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= '0;
      previous_absorbed <= '0;
      previous_survivor <= '0;
    end else begin
      previous_valid <= current_valid;
      previous_absorbed <= current_absorbed;
      previous_survivor <= current_survivor;
    end
  end

  // lookups
  always_comb begin
    logic       hit;
    logic [8:0] value;
    hit = 1'b0;
    value = 9'd0;
    for (int i = 0; i < 32; i++) begin
      if (previous_valid[i] && previous_absorbed[i] == previous_label) begin
        hit = 1'b1;
        value = value | previous_survivor[i];
      end
    end
    previous_root = hit ? value : previous_label;
  end

  always_comb begin
    logic       hit;
    logic [8:0] value;
    hit = 1'b0;
    value = 9'd0;
    for (int i = 0; i < 32; i++) begin
      if (current_valid[i] && current_absorbed[i] == current_label) begin
        hit = 1'b1;
        value = value | current_survivor[i];
      end
    end
    current_root = hit ? value : current_label;
  end

endmodule
