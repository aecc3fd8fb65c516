// Byte pipeline of the control ring node.
// Every byte passes three flops (port, edit, output), so it leaves exactly two
// cycles after it was sampled. A frame whose hop count arrives as 0 is ours:
// the address is complete with B2, read data replaces B3 to B6 in the output
// stage, a write is performed with B6, and the status is ORed into B7.
module dms_ring_frame (
  input  logic        clk,
  input  logic        rst_n,

  // ring ports
  input  logic [7:0]  ctl_in_data,
  input  logic        ctl_in_frame,
  output logic [7:0]  ctl_out_data,
  output logic        ctl_out_frame,

  // register reads, answered in the cycle of B2
  output logic [13:0] read_addr,
  input  logic [31:0] read_data,
  input  logic        read_ram,
  input  logic [2:0]  read_status,

  // register writes, answered in the cycle of B6
  output logic        write,
  output logic [13:0] write_addr,
  output logic [31:0] write_data,
  input  logic [2:0]  write_status,

  // response RAM, port B
  output logic        ram_read,
  output logic [7:0]  ram_addr,
  input  logic [31:0] ram_data
);

  localparam logic [3:0] IDLE = 4'd8;
  localparam logic [2:0] STATUS_BAD = 3'b100;
  localparam logic [5:0] RESPONSE_HIGH = 6'h08;

  // port flops
  logic [7:0]  in_data;
  logic        in_frame;

  // frame context
  logic [3:0]  position;
  logic [3:0]  last_position;
  logic        hit;
  logic        is_write;
  logic        reserved;
  logic [5:0]  addr_high;
  logic [23:0] data_high;
  logic [2:0]  status;
  logic [31:0] read_word;
  logic        read_from_ram;

  // edit stage
  logic [7:0]  mid_data;
  logic        mid_frame;
  logic        mid_read;
  logic [31:0] read_source;
  logic [7:0]  read_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data  <= ctl_in_data;
      in_frame <= ctl_in_frame;
    end
  end

  // position of the byte in the port flops
  always_comb begin
    if (in_frame) begin
      position = 4'd0;
    end else if (last_position < 4'd7) begin
      position = last_position + 4'd1;
    end else begin
      position = IDLE;
    end
  end

  assign read_addr  = {addr_high, in_data};
  assign write      = (position == 4'd6) && hit && is_write && !reserved;
  assign write_data = {data_high, in_data};
  assign ram_addr   = in_data;

  // frame context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_position <= IDLE;
      hit           <= 1'b0;
      is_write      <= 1'b0;
      reserved      <= 1'b0;
      addr_high     <= '0;
      write_addr    <= '0;
      data_high     <= '0;
      status        <= '0;
      read_word     <= '0;
      read_from_ram <= 1'b0;
      ram_read      <= 1'b0;
    end else begin
      last_position <= position;

      // The RAM address is B2 itself, straight from the port flops
      ram_read <= (position == 4'd1) && hit && !in_data[7] && !in_data[6] && (in_data[5:0] == RESPONSE_HIGH);

      case (position)
        4'd0: begin
          hit      <= in_data == 8'd0;
          is_write <= 1'b0;
          reserved <= 1'b0;
          status   <= '0;
        end
        4'd1: begin
          is_write  <= in_data[7];
          reserved  <= in_data[6];
          addr_high <= in_data[5:0];
        end
        4'd2: begin
          write_addr <= read_addr;
          if (hit && reserved) begin
            status <= STATUS_BAD;
          end else if (hit && !is_write) begin
            status <= read_status;
          end
          if (hit && !is_write && !reserved) begin
            read_word     <= read_data;
            read_from_ram <= read_ram;
          end else begin
            read_word     <= '0;
            read_from_ram <= 1'b0;
          end
        end
        4'd3, 4'd4, 4'd5: begin
          data_high <= {data_high[15:0], in_data};
        end
        4'd6: begin
          if (write) begin
            status <= write_status;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // edit stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_data  <= '0;
      mid_frame <= 1'b0;
      mid_read  <= 1'b0;
    end else begin
      mid_frame <= in_frame;
      mid_read  <= hit && !is_write && (position >= 4'd3) && (position <= 4'd6);

      if (position == 4'd0) begin
        mid_data <= (in_data == 8'd0) ? 8'hFF : in_data - 8'd1;
      end else if ((position == 4'd7) && hit) begin
        mid_data <= in_data | {5'd0, status};
      end else begin
        mid_data <= in_data;
      end
    end
  end

  // output stage
  // RAM data is valid from the cycle after B2's, so it is taken here and not
  // in the edit stage.
  assign read_source = read_from_ram ? ram_data : read_word;

  always_comb begin
    case (last_position)
      4'd3:    read_byte = read_source[31:24];
      4'd4:    read_byte = read_source[23:16];
      4'd5:    read_byte = read_source[15:8];
      default: read_byte = read_source[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_out_data  <= '0;
      ctl_out_frame <= 1'b0;
    end else begin
      ctl_out_frame <= mid_frame;
      ctl_out_data  <= mid_read ? read_byte : mid_data;
    end
  end

endmodule
