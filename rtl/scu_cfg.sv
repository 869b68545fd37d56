// Configuration registers and layer control

module scu_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        req,
  input  logic [3:0]  req_op,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_data,
  output logic        ack,
  output logic [3:0]  resp_op,
  output logic [31:0] resp_data,

  output logic        layer_start,
  output logic        invalidate,
  output logic        layer_busy,
  output logic [39:5] feature_base,
  output logic [39:6] weight_base,
  output logic [39:5] output_base,
  output logic [7:0]  offset_count,
  input  logic        ingress_done,
  input  logic        pipe_idle,
  output logic        flush_start,
  input  logic        flush_done,
  input  logic        axi_error
);

  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_READ_OK = 4'h8;
  localparam logic [3:0] OP_WRITE_OK = 4'h9;
  localparam logic [3:0] OP_REJECTED = 4'hC;

  localparam logic [31:0] ID_VALUE = 32'h5C0A_0001;

  localparam int FEATURE_LO = 0;
  localparam int FEATURE_HI = 1;
  localparam int WEIGHT_LO = 2;
  localparam int WEIGHT_HI = 3;
  localparam int OUTPUT_LO = 4;
  localparam int OUTPUT_HI = 5;
  localparam int OFFSETS = 6;

  // Synchronize the request
  logic req_synced;

  scu_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_synced)
  );

  // Execute once per request, and only after req has been seen low
  // since reset, so that a request left high across a core reset is not
  // executed a second time.
  logic armed;
  logic execute;

  assign execute = req_synced && armed && !ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_synced) begin
        armed <= 1'b1;
      end

      if (execute) begin
        ack <= 1'b1;
      end else if (!req_synced) begin
        ack <= 1'b0;
      end
    end
  end

  // Decode the address
  logic       is_write;
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic [6:0] hit_config;
  logic       known;

  assign is_write = req_op == OP_WRITE;
  assign hit_id = req_addr == 8'h00;
  assign hit_control = req_addr == 8'h04;
  assign hit_status = req_addr == 8'h08;
  assign hit_config[FEATURE_LO] = req_addr == 8'h10;
  assign hit_config[FEATURE_HI] = req_addr == 8'h14;
  assign hit_config[WEIGHT_LO] = req_addr == 8'h18;
  assign hit_config[WEIGHT_HI] = req_addr == 8'h1C;
  assign hit_config[OUTPUT_LO] = req_addr == 8'h20;
  assign hit_config[OUTPUT_HI] = req_addr == 8'h24;
  assign hit_config[OFFSETS] = req_addr == 8'h28;
  assign known = hit_id || hit_control || hit_status || (|hit_config);

  // Qualify the writes
  logic       busy;
  logic       done;
  logic       error_flag;
  logic       rejected;
  logic       write_control;
  logic       write_status;
  logic [6:0] write_config;
  logic       start_request;

  assign rejected = !known || (is_write && busy && (|hit_config));
  assign write_control = execute && is_write && hit_control;
  assign write_status = execute && is_write && hit_status;
  assign write_config = (execute && is_write && !busy) ? hit_config : 7'h0;
  assign start_request = write_control && req_data[0] && !busy;

  // Select the read data
  logic [31:0] read_data;

  assign read_data = ({32{hit_id}} & ID_VALUE)
                   | ({32{hit_status}} & {29'h0, error_flag, done, busy})
                   | ({32{hit_config[FEATURE_LO]}} & {feature_base[31:5], 5'h0})
                   | ({32{hit_config[FEATURE_HI]}} & {24'h0, feature_base[39:32]})
                   | ({32{hit_config[WEIGHT_LO]}} & {weight_base[31:6], 6'h0})
                   | ({32{hit_config[WEIGHT_HI]}} & {24'h0, weight_base[39:32]})
                   | ({32{hit_config[OUTPUT_LO]}} & {output_base[31:5], 5'h0})
                   | ({32{hit_config[OUTPUT_HI]}} & {24'h0, output_base[39:32]})
                   | ({32{hit_config[OFFSETS]}} & {24'h0, offset_count});

  // Register the response, held while ack is high
  logic response_clk;

  scu_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (execute),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rejected) begin
      resp_op <= OP_REJECTED;
      resp_data <= 32'h0;
    end else if (is_write) begin
      resp_op <= OP_WRITE_OK;
      resp_data <= 32'h0;
    end else begin
      resp_op <= OP_READ_OK;
      resp_data <= read_data;
    end
  end

  // Write the configuration registers, one gated clock each
  logic [6:0] config_clk;

  for (genvar i = 0; i < 7; i++) begin : g_config_gate
    scu_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_config[i] || reset),
      .scan_en (scan_en),
      .gclk    (config_clk[i])
    );
  end

  logic [31:5] feature_low;
  logic [39:32] feature_high;
  logic [31:6] weight_low;
  logic [39:32] weight_high;
  logic [31:5] output_low;
  logic [39:32] output_high;

  always_ff @(posedge config_clk[FEATURE_LO]) begin
    feature_low <= reset ? 27'h0 : req_data[31:5];
  end

  always_ff @(posedge config_clk[FEATURE_HI]) begin
    feature_high <= reset ? 8'h0 : req_data[7:0];
  end

  always_ff @(posedge config_clk[WEIGHT_LO]) begin
    weight_low <= reset ? 26'h0 : req_data[31:6];
  end

  always_ff @(posedge config_clk[WEIGHT_HI]) begin
    weight_high <= reset ? 8'h0 : req_data[7:0];
  end

  always_ff @(posedge config_clk[OUTPUT_LO]) begin
    output_low <= reset ? 27'h0 : req_data[31:5];
  end

  always_ff @(posedge config_clk[OUTPUT_HI]) begin
    output_high <= reset ? 8'h0 : req_data[7:0];
  end

  always_ff @(posedge config_clk[OFFSETS]) begin
    offset_count <= reset ? 8'h0 : req_data[7:0];
  end

  assign feature_base = {feature_high, feature_low};
  assign weight_base = {weight_high, weight_low};
  assign output_base = {output_high, output_low};

  // Run the layer: start, wait for the last pair, flush, done
  logic flushing;
  logic flush_go;
  logic flush_end;

  assign flush_go = busy && !flushing && !layer_start && ingress_done && pipe_idle;
  assign flush_end = flushing && !flush_start && flush_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_start <= 1'b0;
      invalidate <= 1'b0;
      flush_start <= 1'b0;
      busy <= 1'b0;
      flushing <= 1'b0;
      done <= 1'b0;
    end else begin
      layer_start <= start_request && offset_count != 8'h0;
      invalidate <= write_control && req_data[1] && !busy;
      flush_start <= flush_go;

      if (start_request) begin
        busy <= offset_count != 8'h0;
        done <= offset_count == 8'h0;
      end else if (flush_end) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      if (flush_go) begin
        flushing <= 1'b1;
      end else if (flush_end) begin
        flushing <= 1'b0;
      end
    end
  end

  assign layer_busy = busy;

  // Set the error flag on every error pulse, clear it by writing 1
  always_ff @(posedge clk) begin
    if (reset) begin
      error_flag <= 1'b0;
    end else if (axi_error) begin
      error_flag <= 1'b1;
    end else if (write_status && req_data[2]) begin
      error_flag <= 1'b0;
    end
  end

endmodule
