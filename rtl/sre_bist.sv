// March C- over the lane's six SRAMs at once: up w0, up r0 w1, up r1 w0, down r0 w1,
// down r1 w0, up r0, with all-zero and all-one words. One access is issued per cycle on a bus
// shared by every bank, and each bank compares its own read data and reports a mismatch two
// cycles after the read, which sets that bank's fail bit.
module sre_bist (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic [5:0] fail,

  output logic       bist_enable,
  output logic       bist_read,
  output logic       bist_write,
  output logic [5:0] bist_addr,
  output logic       bist_data,
  input  logic [5:0] bist_error
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [5:0] address;
  logic       second_op;
  logic [1:0] drain_count;

  logic       element_down;
  logic       element_single;
  logic       op_read;
  logic       op_value;
  logic       element_end;
  logic [5:0] next_element_address;

  // march elements
  always_comb begin
    element_down = (element == 3'd3) | (element == 3'd4);
    element_single = (element == 3'd0) | (element == LAST_ELEMENT);
    op_read = (element != 3'd0) & !second_op;
    case (element)
      3'd0: op_value = 1'b0;
      3'd1: op_value = second_op;
      3'd2: op_value = !second_op;
      3'd3: op_value = second_op;
      3'd4: op_value = !second_op;
      default: op_value = 1'b0;
    endcase
  end

  assign element_end = (element_single | second_op) & (address == (element_down ? 6'd0 : 6'd63));
  assign next_element_address = ((element == 3'd2) | (element == 3'd3)) ? 6'd63 : 6'd0;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        running <= 1'b1;
        element <= '0;
        address <= '0;
        second_op <= 1'b0;
        busy <= 1'b1;
        done <= 1'b0;
      end
    end else if (running) begin
      if (element_end) begin
        second_op <= 1'b0;
        if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          drain_count <= 2'd3;
        end else begin
          element <= element + 3'd1;
          address <= next_element_address;
        end
      end else if (element_single || second_op) begin
        second_op <= 1'b0;
        address <= element_down ? address - 6'd1 : address + 6'd1;
      end else begin
        second_op <= 1'b1;
      end
    end else if (drain_count != 2'd0) begin
      drain_count <= drain_count - 2'd1;
    end else begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // registered access bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_enable <= busy ? !(drain_count == 2'd0 && !running) : start;
      bist_read <= busy & running & op_read;
      bist_write <= busy & running & !op_read;
      if (busy && running) begin
        bist_addr <= address;
        bist_data <= op_value;
      end
    end
  end

  // fail bits, collected until the last compare has come back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (!busy && start) begin
      fail <= '0;
    end else if (busy) begin
      fail <= fail | bist_error;
    end
  end

endmodule
