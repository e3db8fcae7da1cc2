// Result egress

module fpi_result_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         reserve,
  output logic         room,
  input  logic [3:0]   slice_select,
  input  logic [63:0]  slice_data,
  input  logic [15:0]  slice_tag,
  input  logic         slice_error,
  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic [255:0] m_result_tdata,
  output logic [16:0]  m_result_tuser,
  output logic         busy
);

  logic load;
  logic take;

  // Count results from the blend's start until they leave. Three fit in the two assembly buffers and
  // the output register, so a result starts only while the count is below three.
  logic [1:0] count;

  assign take = m_result_tvalid & m_result_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(reserve) - 2'(take);
    end
  end

  assign room = count != 2'd3;
  assign busy = count != 2'd0;

  // Fill two assembly buffers a slice at a time
  logic [1:0] complete;
  logic       write_select;
  logic       read_select;
  logic [255:0] buffer_data [2];
  logic [16:0]  buffer_user [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [255:0] data;
    logic [16:0]  user;

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic slice_open;
      logic slice_clk;
      logic [63:0] slice_held;

      assign slice_open = slice_select[slice] & (write_select == 1'(buffer));

      fpi_clock_gate u_gate (
        .clk        (clk),
        .enable     (slice_open),
        .reset      (rst),
        .test_enable(scan_en),
        .gated_clk  (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_held <= slice_data;
      end

      assign data[64*slice +: 64] = slice_held;

      // Take the tag and error bit with the first slice
      if (slice == 0) begin : g_user
        always_ff @(posedge slice_clk) begin
          user <= {slice_error, slice_tag};
        end
      end
    end

    assign buffer_data[buffer] = data;
    assign buffer_user[buffer] = user;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      if (slice_select[3]) begin
        complete[write_select] <= 1'b1;
        write_select <= ~write_select;
      end
      if (load) begin
        complete[read_select] <= 1'b0;
        read_select <= ~read_select;
      end
    end
  end

  // Clear the output register whenever it holds no result
  logic output_open;
  logic output_clk;

  assign load = ~m_result_tvalid & complete[read_select];
  assign output_open = load | take;

  fpi_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_open),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst | ~load) begin
      m_result_tdata <= '0;
      m_result_tuser <= '0;
    end else begin
      m_result_tdata <= buffer_data[read_select];
      m_result_tuser <= buffer_user[read_select];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_result_tvalid <= 1'b0;
    end else if (load) begin
      m_result_tvalid <= 1'b1;
    end else if (take) begin
      m_result_tvalid <= 1'b0;
    end
  end

endmodule
