// Node of the configuration ring. On ring_clk it forwards every byte with one cycle of
// delay, decrements the hop count of frames for nodes further down, and takes frames
// addressed to itself. A write or read it accepts is handed to the core domain over a
// four-phase request and acknowledge handshake through synchronizers, with address, data
// and operation held stable while the request is up. A read value stays in the core-side
// register until a collect frame carries it out.
module teruelo_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,

  input  logic        scan_en
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_COLLECT = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    REQUEST,
    RELEASE
  } state_t;

  // Crossings

  logic        core_alive;
  logic        core_active;
  logic        request;
  logic        request_seen;
  logic        ack;
  logic        ack_seen;
  logic [31:0] read_value;

  always_ff @(posedge core_clk) begin
    core_alive <= core_rst_n;
  end

  teruelo_sync u_sync_core_alive (
    .clk (ring_clk),
    .d   (core_alive),
    .q   (core_active)
  );

  teruelo_sync u_sync_request (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  teruelo_sync u_sync_ack (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Byte position in the frame

  logic [2:0] byte_count;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid) begin
      byte_count <= 3'd0;
    end else if (byte_count != 3'd6) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Header decode

  logic       header;
  logic [2:0] hop;
  logic [1:0] operation;
  logic       take;
  logic       access_operation;
  logic       busy;
  logic       accept;
  logic       overrun_hit;
  logic       collect;
  logic       collect_ok;
  logic       ready;
  logic       overrun;
  state_t     state;

  assign header = ring_in_valid && (byte_count == 3'd0);
  assign hop = ring_in_data[7:5];
  assign operation = ring_in_data[4:3];
  assign take = header && (hop == 3'd0) && (operation != 2'd0) && !ring_in_data[2];
  assign access_operation = (operation == OP_WRITE) || (operation == OP_READ);

  // An acknowledge still up after a ring reset counts as busy, so that no new request
  // starts before the core side has returned to idle.
  assign busy = (state != IDLE) || ack_seen;

  assign accept = take && access_operation && core_active && !busy;
  assign overrun_hit = take && access_operation && core_active && busy;
  assign collect = take && (operation == OP_COLLECT);
  assign collect_ok = collect && ready;

  // Access state

  state_t state_next;
  logic   frame_write;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (!ring_in_valid) begin
          state_next = IDLE;
        end else if (byte_count == 3'd5 && core_active) begin
          state_next = REQUEST;
        end else if (byte_count == 3'd5) begin
          state_next = IDLE;
        end
      end
      REQUEST: begin
        if (!core_active || ack_seen) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!ack_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      state <= state_next;
      request <= (state_next == REQUEST);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      frame_write <= (operation == OP_WRITE);
    end
  end

  // Fetched value and overrun flag
  // An accepted read drops the previous value, so that a collect never returns it late.

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ready <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (collect_ok || (accept && operation == OP_READ)) begin
        ready <= 1'b0;
      end else if (state == REQUEST && core_active && ack_seen && !frame_write) begin
        ready <= 1'b1;
      end

      if (overrun_hit) begin
        overrun <= 1'b1;
      end else if (collect) begin
        overrun <= 1'b0;
      end
    end
  end

  // Address and data capture

  logic        address_clk;
  logic        data_clk;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  teruelo_clock_gate u_gate_address (
    .clk         (ring_clk),
    .enable      (state == FRAME && ring_in_valid && byte_count == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_address <= ring_in_data;
  end

  teruelo_clock_gate u_gate_data (
    .clk         (ring_clk),
    .enable      (state == FRAME && ring_in_valid && byte_count >= 3'd2),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data <= {ring_in_data, access_data[31:8]};
  end

  // Outgoing byte

  logic       frame_return;
  logic [7:0] byte_out;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid) begin
      frame_return <= 1'b0;
    end else if (header) begin
      frame_return <= collect_ok;
    end
  end

  always_comb begin
    byte_out = ring_in_data;
    if (take) begin
      byte_out = {3'd0, operation, 1'b1, accept || collect_ok, overrun_hit || overrun};
    end else if (header && hop != 3'd0) begin
      byte_out = {hop - 3'd1, ring_in_data[4:0]};
    end else if (frame_return) begin
      case (byte_count)
        3'd2:    byte_out = read_value[7:0];
        3'd3:    byte_out = read_value[15:8];
        3'd4:    byte_out = read_value[23:16];
        3'd5:    byte_out = read_value[31:24];
        default: byte_out = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_rst_n && ring_in_valid;
    ring_out_data <= (ring_rst_n && ring_in_valid) ? byte_out : 8'd0;
  end

  // Core side

  logic read_clk;

  assign reg_access = core_rst_n && request_seen && !ack;
  assign reg_write = frame_write;
  assign reg_address = access_address;
  assign reg_write_data = access_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
    end else if (reg_access) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  teruelo_clock_gate u_gate_read (
    .clk         (core_clk),
    .enable      (reg_access && !reg_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value <= reg_read_data;
  end

endmodule
