module xpc_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            start,
  input  logic [3:0]      lane_idle,
  input  logic [3:0][5:0] lane_fail,

  output logic            bist_req,
  output logic            bist_en,
  output logic            bist_port,
  output logic            bist_write,
  output logic            bist_read,
  output logic [7:0]      bist_addr,
  output logic            bist_data,

  output logic            running,
  output logic            done,
  output logic [23:0]     fail
);

  typedef enum logic [2:0] {
    IDLE,
    STOP,
    SETTLE,
    MARCH,
    GAP,
    LOWER,
    DRAIN,
    FINISH
  } state_t;

  state_t     state;
  logic       control_clk;
  logic       fail_clk;

  logic       port;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;

  logic       two_step;
  logic       descending;
  logic       last_address;
  logic       last_element;
  logic       op_write;
  logic       op_read;
  logic       op_data;

  // march c- element decode
  assign two_step = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_element = element == 3'd5;
  assign op_write = element == 3'd0 || (two_step && second);
  assign op_read = element == 3'd5 || (two_step && !second);
  assign op_data = (element == 3'd1 || element == 3'd3) ? second : (element == 3'd2 || element == 3'd4) ? !second : 1'b0;

  // sequencer
  // Gates are held open during reset, so that gated flops also take their
  // reset values in a simulation that starts with the reset already low.
  xpc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start || state != IDLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_req <= 1'b0;
      bist_en <= 1'b0;
      bist_port <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      port <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= STOP;
            bist_req <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            port <= 1'b0;
            element <= '0;
            address <= '0;
            second <= 1'b0;
          end
        end
        STOP: begin
          if (&lane_idle) begin
            state <= SETTLE;
            bist_en <= 1'b1;
          end
        end
        SETTLE: begin
          state <= MARCH;
        end
        MARCH: begin
          bist_port <= port;
          bist_write <= op_write;
          bist_read <= op_read;
          bist_addr <= address;
          bist_data <= op_data;
          if (two_step && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else begin
              element <= last_element ? 3'd0 : element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              if (last_element) begin
                port <= 1'b1;
              end
              if (last_element && port) begin
                state <= GAP;
              end
            end
          end
        end
        GAP: begin
          bist_write <= 1'b0;
          bist_read <= 1'b0;
          state <= LOWER;
        end
        LOWER: begin
          bist_en <= 1'b0;
          address <= '0;
          state <= DRAIN;
        end
        DRAIN: begin
          address <= address + 8'd1;
          if (address == 8'd7) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          bist_req <= 1'b0;
          running <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // fail bits, held for the apb side
  // These have no reset, so that a core reset cannot change them while the
  // apb side is still taking them after done.
  xpc_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (state == FINISH),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    fail <= lane_fail;
  end

  // checks
  quiet_around_enable: assert property (@(posedge clk) disable iff (!rst_n) $changed(bist_en) |-> !(bist_write || bist_read) && !$past(bist_write || bist_read));
  access_needs_enable: assert property (@(posedge clk) disable iff (!rst_n) (bist_write || bist_read) |-> bist_en && bist_req && &lane_idle);
  one_operation: assert property (@(posedge clk) disable iff (!rst_n) !(bist_write && bist_read));
  fail_held_while_done: assert property (@(posedge clk) disable iff (!rst_n) done && $past(done) |-> $stable(fail));

endmodule
