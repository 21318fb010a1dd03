// Register ring node with one ring_clk stage.
// A frame is four bytes with valid high. The node serves a frame whose done bit
// is clear and whose hop count is 0, decrements the hop count of other undone
// frames, and passes done frames as they are. Its owner decodes the address and
// supplies read data or takes the write strobe during byte 3.
module ring_node (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  output logic [7:0] register_address,
  input  logic [15:0] read_data,
  output logic write_enable,
  output logic [15:0] write_data
);

  // header fields of byte 0
  logic header_write;
  logic [2:0] header_hop;
  logic header_done;
  logic header_ours;

  assign header_write = ring_in_data[7];
  assign header_hop = ring_in_data[6:4];
  assign header_done = ring_in_data[3];
  assign header_ours = !header_done && (header_hop == 3'd0);

  // byte position within the frame
  logic [1:0] byte_count;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || !ring_in_valid) begin
      byte_count <= 2'd0;
    end else begin
      byte_count <= byte_count + 2'd1;
    end
  end

  // frame served by this node
  logic frame_ours;
  logic frame_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_ours <= 1'b0;
      frame_write <= 1'b0;
    end else if (ring_in_valid && byte_count == 2'd0) begin
      frame_ours <= header_ours;
      frame_write <= header_write;
    end
  end

  // Byte 2 parks either the write's high byte or the read's low byte, so a
  // read returns both bytes from the same cycle even if the register changes.
  logic [7:0] byte_hold;

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && byte_count == 2'd1) begin
      register_address <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && byte_count == 2'd2) begin
      if (frame_write) begin
        byte_hold <= ring_in_data;
      end else begin
        byte_hold <= read_data[7:0];
      end
    end
  end

  // write strobe
  assign write_enable = ring_in_valid && byte_count == 2'd3 && frame_ours && frame_write;
  assign write_data = {byte_hold, ring_in_data};

  // outgoing byte
  logic [7:0] next_data;

  always_comb begin
    next_data = ring_in_data;
    if (ring_in_valid) begin
      case (byte_count)
        2'd0: begin
          if (header_ours) begin
            next_data[3] = 1'b1;
          end else if (!header_done) begin
            next_data[6:4] = header_hop - 3'd1;
          end
        end
        2'd2: begin
          if (frame_ours && !frame_write) begin
            next_data = read_data[15:8];
          end
        end
        2'd3: begin
          if (frame_ours && !frame_write) begin
            next_data = byte_hold;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= next_data;
    end
  end

endmodule
