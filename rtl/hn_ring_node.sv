// Register-ring node on clk_ring. Every byte passes a 16-stage delay line, so a packet
// leaves exactly 16 cycles after it arrived. When a packet's first byte reaches stage 8
// the whole packet is in view: the hop count and opcode are rewritten there, and a
// request for this node is handed to the register file through a toggle handshake.
// Its status and read data are put into the packet as they reach the output stage.
module hn_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Line crossing
  output logic        ring_up,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        line_up,
  input  logic        ack_toggle,
  input  logic [7:0]  ack_status,
  input  logic [31:0] ack_rdata
);

  localparam int DEPTH = 16;
  localparam int LAST_BYTE = 8;
  localparam int HEAD = LAST_BYTE;

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ_RESPONSE = 8'h81;
  localparam logic [7:0] OP_WRITE_RESPONSE = 8'h82;
  localparam logic [7:0] OP_ERROR_RESPONSE = 8'h83;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_NOT_READY = 8'h01;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h03;
  localparam logic [7:0] STATUS_BUSY = 8'h04;

  // Delay line
  // Stages 0 and 1 have no reset and stage 2 is held in reset until the ring reset is
  // released. Input seen during reset therefore never gets further, while a packet whose
  // first byte arrives in the first cycle after rst_ring_n rises is still caught.
  logic [7:0] in_data;
  logic       in_frame;
  logic [7:0] entry_data;
  logic       entry_frame;
  logic [7:0] stage_data  [2:DEPTH-2];
  logic       stage_frame [2:DEPTH-2];
  logic       stage_fill  [2:DEPTH-2];

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
    entry_data <= in_data;
    entry_frame <= in_frame;
  end

  // Packet in view, byte k in stage HEAD - k
  logic [7:0] packet [LAST_BYTE+1];

  always_comb begin
    for (int k = 0; k < LAST_BYTE - 1; k++) begin
      packet[k] = stage_data[HEAD-k];
    end
    packet[LAST_BYTE-1] = entry_data;
    packet[LAST_BYTE] = in_data;
  end

  logic [7:0] hop;
  logic [7:0] opcode;
  logic       at_head;
  logic       is_request;
  logic       is_response;
  logic       for_node;
  logic       launch;
  logic       pending;
  logic       line_seen;
  logic [7:0] hop_out;
  logic [7:0] opcode_out;
  logic [7:0] status_out;

  assign at_head = stage_frame[HEAD];
  assign hop = packet[0];
  assign opcode = packet[1];
  assign is_request = (opcode == OP_READ) || (opcode == OP_WRITE);
  assign is_response = (opcode == OP_READ_RESPONSE) || (opcode == OP_WRITE_RESPONSE)
                       || (opcode == OP_ERROR_RESPONSE);
  assign for_node = at_head && (hop == 8'd0) && !is_response;
  assign launch = for_node && is_request && line_seen && !pending;

  always_comb begin
    hop_out = hop;
    opcode_out = opcode;
    status_out = packet[2];
    if (at_head && !is_response && hop != 8'd0) begin
      hop_out = hop - 8'd1;
    end
    if (for_node && !is_request) begin
      opcode_out = OP_ERROR_RESPONSE;
      status_out = STATUS_BAD_OPCODE;
    end else if (for_node) begin
      opcode_out = {1'b1, opcode[6:0]};
      if (!line_seen) begin
        status_out = STATUS_NOT_READY;
      end else if (pending) begin
        status_out = STATUS_BUSY;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 2; j < DEPTH - 1; j++) begin
        stage_data[j] <= '0;
        stage_frame[j] <= 1'b0;
        stage_fill[j] <= 1'b0;
      end
    end else begin
      stage_data[2] <= entry_data;
      stage_frame[2] <= entry_frame;
      stage_fill[2] <= 1'b0;
      for (int j = 3; j < DEPTH - 1; j++) begin
        stage_data[j] <= stage_data[j-1];
        stage_frame[j] <= stage_frame[j-1];
        stage_fill[j] <= stage_fill[j-1];
      end
      if (at_head) begin
        stage_data[HEAD+1] <= hop_out;
        stage_data[HEAD] <= opcode_out;
        stage_data[HEAD-1] <= status_out;
      end

      // The status byte of a launched access is filled in at the output
      if (launch) begin
        stage_fill[HEAD-1] <= 1'b1;
      end
    end
  end

  // Access handshake
  // The line reset copy takes two stages and the acknowledge toggle three. While the
  // copy shows the line side down, an access in flight is answered not ready and the
  // toggles follow the line side's reset state.
  logic        ack_sync;
  logic        ack_late;
  logic        ack_seen;
  logic        response_valid;
  logic [7:0]  response_status;
  logic [31:0] response_data;

  hn_sync u_line_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(line_up),
    .q(line_seen)
  );

  hn_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_up <= 1'b0;
      ack_late <= 1'b0;
      ack_seen <= 1'b0;
      req_toggle <= 1'b0;
      pending <= 1'b0;
      response_valid <= 1'b0;
      response_status <= STATUS_DONE;
    end else begin
      ring_up <= 1'b1;
      ack_late <= ack_sync;
      if (!line_seen) begin
        req_toggle <= 1'b0;
        ack_seen <= ack_late;
        if (pending) begin
          pending <= 1'b0;
          response_valid <= 1'b1;
          response_status <= STATUS_NOT_READY;
        end
      end else if (launch) begin
        req_toggle <= !req_toggle;
        pending <= 1'b1;
        response_valid <= 1'b0;
      end else if (ack_late != ack_seen) begin
        ack_seen <= ack_late;
        if (pending) begin
          pending <= 1'b0;
          response_valid <= 1'b1;
          response_status <= ack_status;
        end
      end
    end
  end

  // Held request payload, qualified by req_toggle
  always_ff @(posedge clk) begin
    if (launch) begin
      req_write <= (opcode == OP_WRITE);
      req_addr <= {packet[3], packet[4]};
      req_wdata <= {packet[5], packet[6], packet[7], packet[8]};
    end
    if (pending && line_seen && ack_late != ack_seen) begin
      response_data <= ack_rdata;
    end
  end

  // Output stage
  // An access still unanswered when its status byte leaves is reported busy. The read
  // data follow the status, and req_write still holds the access's kind, because the
  // next launch comes after this packet's status byte has left.
  logic [3:0]  out_index;
  logic [3:0]  index_next;
  logic        fill_status;
  logic        fill_data;
  logic        data_enable;
  logic [31:0] out_word;
  logic [7:0]  byte_next;

  assign index_next = stage_frame[DEPTH-2] ? 4'd0 :
                      (out_index == 4'hF) ? 4'hF : out_index + 4'd1;
  assign fill_status = stage_fill[DEPTH-2] && (index_next == 4'd2);
  assign fill_data = data_enable && (index_next >= 4'd5) && (index_next <= 4'(LAST_BYTE));

  always_comb begin
    byte_next = stage_data[DEPTH-2];
    if (fill_status) begin
      byte_next = response_valid ? response_status : STATUS_BUSY;
    end else if (fill_data) begin
      byte_next = out_word[31:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 4'hF;
      data_enable <= 1'b0;
      out_word <= '0;
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      out_index <= index_next;
      if (index_next == 4'd0) begin
        data_enable <= 1'b0;
      end else if (fill_status) begin
        data_enable <= response_valid && (response_status == STATUS_DONE) && !req_write;
        out_word <= response_data;
      end else if (fill_data) begin
        out_word <= out_word << 8;
      end
      ring_out_frame <= stage_frame[DEPTH-2];
      ring_out_data <= (index_next <= 4'(LAST_BYTE)) ? byte_next : 8'd0;
    end
  end

endmodule
