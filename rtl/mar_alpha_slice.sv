// Two-entry register slice on the alpha stream, placed near the east pins in the 2K
// derivative. A beat taken from the output unit goes to the port register, or to the
// skid register when the port register is full and not leaving, so one beat a cycle
// passes under constant ready. Ready toward the output unit is a register, and the
// port's ready reaches only this slice's registers.
module mar_alpha_slice (
  input  logic       clk,
  input  logic       rst,
  input  logic       port_block,
  // from the output unit
  input  logic [7:0] s_tdata,
  input  logic       s_tvalid,
  input  logic       s_tuser,
  input  logic       s_tlast,
  output logic       s_tready,
  // to the port
  output logic [7:0] m_tdata,
  output logic       m_tvalid,
  output logic       m_tuser,
  output logic       m_tlast,
  input  logic       m_tready
);

  logic       ready;
  logic       take;
  logic       pop;
  logic       valid_q;
  logic       valid_next;
  logic       skid_valid;
  logic       skid_next;
  logic [7:0] skid_tdata;
  logic       skid_tuser;
  logic       skid_tlast;
  logic       load_port;

  // handshakes
  // s_tready is cleared in test mode as well, so that a beat is taken here exactly when
  // the output unit counts it sent, also in the cycle after test mode ends.
  assign ready     = m_tready & ~port_block;
  assign take      = s_tvalid & s_tready & ~port_block;
  assign pop       = valid_q & ready;
  assign load_port = skid_valid ? pop : take & (~valid_q | pop);

  assign valid_next = skid_valid | take | (valid_q & ~pop);
  assign skid_next  = (skid_valid | (take & valid_q)) & ~pop;

  // port register
  always_ff @(posedge clk) begin
    if (load_port) begin
      m_tdata <= skid_valid ? skid_tdata : s_tdata;
    end
  end

  // TUSER and TLAST are reset so that they are never unknown at the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_tuser <= 1'b0;
      m_tlast <= 1'b0;
    end else if (load_port) begin
      m_tuser <= skid_valid ? skid_tuser : s_tuser;
      m_tlast <= skid_valid ? skid_tlast : s_tlast;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (take && valid_q && !pop) begin
      skid_tdata <= s_tdata;
      skid_tuser <= s_tuser;
      skid_tlast <= s_tlast;
    end
  end

  // m_tvalid is a copy of valid_q held low in test mode, so that the port is a
  // register output.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q    <= 1'b0;
      m_tvalid   <= 1'b0;
      skid_valid <= 1'b0;
      s_tready   <= 1'b0;
    end else begin
      valid_q    <= valid_next;
      m_tvalid   <= valid_next & ~port_block;
      skid_valid <= skid_next;
      s_tready   <= ~skid_next & ~port_block;
    end
  end

  // The skid register fills only while the port register is full.
  always_ff @(posedge clk) begin
    if (!rst && skid_valid) begin
      assert (valid_q);
    end
  end

endmodule
