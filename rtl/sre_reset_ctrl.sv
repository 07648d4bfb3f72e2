// Reset controller of one clock domain, interlocked with the controller of the other domain.
module sre_reset_ctrl (
  input  logic clk,
  input  logic rst_n_pin,          // asynchronous pin, active low
  input  logic peer_request,       // other domain's request register
  input  logic peer_answer,        // other domain's answer register
  output logic request,            // this domain is in reset, to the other domain
  output logic answer,             // the other domain's request, seen after our handshake cleared
  output logic peer_reset_seen,    // synchronized other domain's request
  output logic rst,                // logic reset, 1 while in reset
  output logic rst_next            // next value of rst, for port registers only
);

  typedef enum logic [1:0] {
    HOLD      = 2'd0,
    WAIT_LOW  = 2'd1,
    WAIT_HIGH = 2'd2,
    RUN       = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic   pin_high;
  logic   answer_seen;

  // SYNCHRONIZERS
  // None of them is reset: the pin stage carries the reset itself, and the other two must keep working
  // while this domain is held in reset.
  sre_sync u_pin_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n_pin),
    .sync_out (pin_high)
  );

  sre_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (peer_request),
    .sync_out (peer_reset_seen)
  );

  sre_sync u_answer_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (peer_answer),
    .sync_out (answer_seen)
  );

  // STATE
  always_comb begin
    state_next = state;
    if (!pin_high) begin
      state_next = HOLD;
    end else begin
      case (state)
        HOLD: begin
          state_next = WAIT_LOW;
        end
        WAIT_LOW: begin
          if (!answer_seen) begin
            state_next = WAIT_HIGH;
          end
        end
        WAIT_HIGH: begin
          if (answer_seen) begin
            state_next = RUN;
          end
        end
        RUN: begin
          state_next = RUN;
        end
        default: begin
          state_next = HOLD;
        end
      endcase
    end
  end

  assign rst_next = (state_next != RUN);

  always_ff @(posedge clk) begin
    state <= state_next;
    rst <= rst_next;
    request <= (state_next == HOLD) || (state_next == WAIT_HIGH);
  end

  // ANSWER
  // The handshake registers of this domain clear on peer_reset_seen at the same edge, so the answer
  // never runs ahead of the clear.
  always_ff @(posedge clk) begin
    answer <= peer_reset_seen;
  end

endmodule
