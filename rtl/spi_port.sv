module spi_port (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_data,
  input  logic [6:0]  rd_addr,
  input  logic [15:0] rd_data
);

  logic        frame_rst_n;
  logic [4:0]  bit_count_q;
  logic [23:0] shift_q;
  logic        first_bit;
  logic        last_bit;
  logic        armed_q;
  logic        toggle_q;
  logic        write_q;
  logic [6:0]  addr_q;
  logic [15:0] data_q;

  // spi_cs_n high clears the frame state directly, since the clock runs only
  // inside frames. scan takes every reset from rst_n instead.
  assign frame_rst_n = test_mode ? rst_n : ~spi_cs_n;

  assign first_bit = (bit_count_q == 5'd0);
  assign last_bit = (bit_count_q == 5'd23);

  // bit counter and shift register
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q <= 5'd0;
      shift_q <= 24'd0;
    end else begin
      if (bit_count_q < 5'd24) begin
        bit_count_q <= bit_count_q + 5'd1;
      end
      if (first_bit) begin
        shift_q <= {rd_addr, rd_data, spi_mosi};
      end else begin
        shift_q <= {shift_q[22:0], spi_mosi};
      end
    end
  end

  // miso changes after the rising edge that samples the bit before it. a
  // falling-edge launch leaves half a period for the pad and the board.
  assign spi_miso = shift_q[23];

  // request, held until the last bit of the next frame. a frame whose first
  // bit came during reset leaves armed_q clear and is ignored.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      toggle_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 7'd0;
      data_q <= 16'd0;
    end else begin
      if (first_bit) begin
        armed_q <= 1'b1;
      end
      if (armed_q && last_bit) begin
        toggle_q <= ~toggle_q;
        write_q <= shift_q[22];
        addr_q <= shift_q[21:15];
        data_q <= {shift_q[14:0], spi_mosi};
      end
    end
  end

  assign req_toggle = toggle_q;
  assign req_write = write_q;
  assign req_addr = addr_q;
  assign req_data = data_q;

endmodule
