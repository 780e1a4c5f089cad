// ==============================================================================
// bmc_ring.sv    Control ring node
// ==============================================================================

module bmc_ring #(
  parameter logic [3:0] NODE_ADDRESS = 4'd5
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring ports
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  input  logic        init_done,

  // Local requests to the register file
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  // ============================================================================
  // Input buffer
  // ============================================================================

  // Head register and skid register, so that ring_in_ready comes from a flop
  // and a word per cycle still moves.
  localparam logic [2:0] OPCODE_READ     = 3'd0;
  localparam logic [2:0] OPCODE_WRITE    = 3'd1;
  localparam logic [2:0] OPCODE_RESPONSE = 3'd2;
  localparam logic [2:0] OPCODE_ACK      = 3'd3;

  logic        head_valid;
  logic [31:0] head_data;
  logic        in_skid_valid;
  logic [31:0] in_skid_data;
  logic        take;
  logic        in_accept;
  logic        head_free;
  logic        in_skid_next;
  logic        hold_next;

  assign in_accept    = ring_in_valid & ring_in_ready;
  assign head_free    = ~head_valid | take;
  assign in_skid_next = head_free ? 1'b0 : (in_skid_valid | in_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      in_skid_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= in_skid_valid | in_accept;
      end
      in_skid_valid <= in_skid_next;
      ring_in_ready <= init_done & ~hold_next & ~in_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= in_skid_valid ? in_skid_data : ring_in_data;
    end
    if (!head_free && in_accept) begin
      in_skid_data <= ring_in_data;
    end
  end

  // ============================================================================
  // Requests at the port
  // ============================================================================

  // ring_in_ready is a flop, so a local request cannot be refused when it is
  // seen. The port closes instead as soon as a complete request is taken, and
  // opens again when its response has left ring_out, so that no further word
  // is taken while a response waits. It stays closed during initialization.
  logic       port_open;
  logic [1:0] port_remaining;
  logic       port_write;
  logic       in_header;
  logic       in_local;
  logic [1:0] in_length;
  logic [2:0] in_opcode;
  logic       request_arrives;
  logic       hold;
  logic       response_sent;

  assign in_header       = ring_in_data[31];
  assign in_local        = (ring_in_data[30:27] == NODE_ADDRESS);
  assign in_length       = ring_in_data[19:18];
  assign in_opcode       = ring_in_data[22:20];
  assign request_arrives = in_accept & (in_header ? (in_local & (in_opcode == OPCODE_READ) & (in_length == 2'd0))
                                                  : (port_open & port_write & (port_remaining == 2'd1)));
  assign hold_next       = hold ? ~response_sent : request_arrives;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open      <= 1'b0;
      port_remaining <= 2'd0;
      port_write     <= 1'b0;
      hold           <= 1'b0;
    end else begin
      hold <= hold_next;
      if (in_accept && in_header) begin
        port_open      <= (in_length != 2'd0);
        port_remaining <= in_length;
        port_write     <= in_local & (in_opcode == OPCODE_WRITE) & (in_length == 2'd2);
      end else if (in_accept && port_open) begin
        port_open      <= (port_remaining != 2'd1);
        port_remaining <= port_remaining - 2'd1;
      end
    end
  end

  // ============================================================================
  // Output buffer
  // ============================================================================

  logic        out_space;
  logic        out_skid_valid;
  logic [31:0] out_skid_data;
  logic        push;
  logic        push_last;
  logic [31:0] push_data;
  logic        out_free;
  logic        out_last;
  logic        out_skid_last;

  assign out_space = ~out_skid_valid;
  assign out_free  = ~ring_out_valid | ring_out_ready;

  // The last word of each response is marked, to open the port once it leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      out_skid_valid <= 1'b0;
      out_last       <= 1'b0;
      out_skid_last  <= 1'b0;
    end else if (out_free) begin
      ring_out_valid <= out_skid_valid | push;
      out_skid_valid <= 1'b0;
      out_last       <= out_skid_valid ? out_skid_last : push_last;
    end else if (push) begin
      out_skid_valid <= 1'b1;
      out_skid_last  <= push_last;
    end
  end

  assign response_sent = ring_out_valid & ring_out_ready & out_last;

  always_ff @(posedge clk) begin
    if (out_free) begin
      ring_out_data <= out_skid_valid ? out_skid_data : push_data;
    end else if (push) begin
      out_skid_data <= push_data;
    end
  end

  // ============================================================================
  // Packet framing
  // ============================================================================

  logic       head_header;
  logic       head_local;
  logic [1:0] head_length;
  logic       packet_open;
  logic       packet_local;
  logic [1:0] remaining;
  logic       forward_open;
  logic       between_packets;

  assign head_header     = head_data[31];
  assign head_local      = (head_data[30:27] == NODE_ADDRESS);
  assign head_length     = head_data[19:18];
  assign forward_open    = packet_open & ~packet_local;
  assign between_packets = ~forward_open | (head_valid & head_header);

  // ============================================================================
  // Response slot
  // ============================================================================

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_WAIT,
    SLOT_READY,
    SLOT_HIGH,
    SLOT_LOW
  } slot_state_t;

  slot_state_t slot;
  logic [3:0]  request_source;
  logic [2:0]  request_opcode;
  logic [1:0]  request_length;
  logic [5:0]  request_tag;
  logic [15:0] request_high;
  logic [31:0] response_value;
  logic        response_claim;
  logic        response_push;
  logic [31:0] response_word;

  assign response_claim = ((slot == SLOT_READY) & between_packets) | (slot == SLOT_HIGH) | (slot == SLOT_LOW);
  assign response_push  = response_claim & out_space;

  always_comb begin
    if (slot == SLOT_HIGH) begin
      response_word = {16'd0, response_value[31:16]};
    end else if (slot == SLOT_LOW) begin
      response_word = {16'd0, response_value[15:0]};
    end else if (request_opcode == OPCODE_READ) begin
      response_word = {1'b1, request_source, NODE_ADDRESS, OPCODE_RESPONSE, 2'd2, request_tag, request_address};
    end else begin
      response_word = {1'b1, request_source, NODE_ADDRESS, OPCODE_ACK, 2'd0, request_tag, request_address};
    end
  end

  // ============================================================================
  // Word handling
  // ============================================================================

  logic take_forward;
  logic take_local_header;
  logic take_local_data;
  logic take_discard;
  logic issue_read;
  logic issue_write;

  assign take_forward      = head_valid & ~response_claim & out_space
                             & (head_header ? ~head_local : forward_open);
  assign take_local_header = head_valid & head_header & head_local;
  assign take_local_data   = head_valid & ~head_header & packet_open & packet_local;
  assign take_discard      = head_valid & ~head_header & ~packet_open;
  assign take              = take_forward | take_local_header | take_local_data | take_discard;

  assign issue_read  = take_local_header & (head_data[22:20] == OPCODE_READ) & (head_length == 2'd0);
  assign issue_write = take_local_data & (remaining == 2'd1) & (request_opcode == OPCODE_WRITE)
                       & (request_length == 2'd2);

  assign push      = response_push | take_forward;
  assign push_last = response_push & ((slot == SLOT_LOW) | ((slot == SLOT_READY) & (request_opcode != OPCODE_READ)));
  assign push_data = response_push ? response_word : head_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open   <= 1'b0;
      packet_local  <= 1'b0;
      remaining     <= 2'd0;
      slot          <= SLOT_IDLE;
      request_valid <= 1'b0;
    end else begin
      // The register file answers each request once, and the closed port
      // keeps local headers away while the slot is taken
      assert (!response_valid || slot == SLOT_WAIT);
      assert (!take_local_header || slot == SLOT_IDLE);
      request_valid <= issue_read | issue_write;

      // A header always opens a packet and ends the one before it
      if ((take_forward || take_local_header) && head_header) begin
        packet_open  <= (head_length != 2'd0);
        packet_local <= head_local;
        remaining    <= head_length;
      end else if (take_forward || take_local_data) begin
        packet_open <= (remaining != 2'd1);
        remaining   <= remaining - 2'd1;
      end

      case (slot)
        SLOT_IDLE: begin
          if (issue_read || issue_write) begin
            slot <= SLOT_WAIT;
          end
        end
        SLOT_WAIT: begin
          if (response_valid) begin
            slot <= SLOT_READY;
          end
        end
        SLOT_READY: begin
          if (response_push && request_opcode == OPCODE_READ) begin
            slot <= SLOT_HIGH;
          end else if (response_push) begin
            slot <= SLOT_IDLE;
          end
        end
        SLOT_HIGH: begin
          if (response_push) begin
            slot <= SLOT_LOW;
          end
        end
        default: begin
          if (response_push) begin
            slot <= SLOT_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    if (take_local_header) begin
      request_source  <= head_data[26:23];
      request_opcode  <= head_data[22:20];
      request_length  <= head_length;
      request_tag     <= head_data[17:12];
      request_address <= head_data[11:0];
    end
    if (take_local_data && remaining == 2'd2) begin
      request_high <= head_data[15:0];
    end
    if (issue_write) begin
      request_data <= {request_high, head_data[15:0]};
    end
    if (response_valid) begin
      response_value <= response_data;
    end
  end

  assign request_write = (request_opcode == OPCODE_WRITE);

endmodule
