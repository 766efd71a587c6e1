module reg_bank
  import txdfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // request from the hclk domain, held while req is high
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        alive,
  output logic [31:0] rdata,

  // partition status
  input  logic [5:0]  sts_loaded,
  input  logic [5:0]  sts_bank,
  input  logic [5:0]  sts_pending,
  input  logic [5:0]  sts_bank_ok,
  input  logic [5:0]  sts_late,
  input  logic [5:0]  sts_error,
  input  logic [5:0]  sts_cfg_error,
  input  logic        bad_index,
  input  logic        sum_clipped,
  input  logic [5:0]  align_error,

  // timing and synthesizer
  output logic        run,
  input  logic        running,
  input  logic [27:0] time_value,
  output logic [1:0]  sum_shift,
  output logic [21:0] filter [6],
  output logic [5:0]  synth_req,
  input  logic [5:0]  synth_take,
  input  logic [5:0]  synth_done,
  input  logic        synth_busy,

  // configuration forward to the partitions
  output logic        fwd_valid,
  output logic [5:0]  fwd_mask,
  output logic [7:0]  fwd_addr,
  output logic [31:0] fwd_data,
  input  logic        fwd_ready,

  // alignment check
  output logic [5:0]  mode_enable,
  output logic [1:0]  mode_mu [6],
  output logic [5:0]  mode_write
);

  // request synchronizer
  logic req_sync;

  sync_2ff u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // handshake; a request still high after reset is never served, only its fall arms the bank
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DONE
  } state_t;

  state_t      state;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        stall;
  logic        access;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      alive <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!req_sync)
            alive <= 1'b1;
          else if (alive)
            state <= ACCESS;
        end
        ACCESS: begin
          if (!stall) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // copy of the held request
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(rst || (state == IDLE && req_sync && alive)),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    addr_q <= req_addr;
    write_q <= req_write;
    wdata_q <= req_wdata;
  end

  // decode
  logic       global_space;
  logic       sub_space;
  logic [2:0] sub_index;
  logic [2:0] sub_reg;
  logic       forwarded;

  assign global_space = addr_q[9:3] == 7'd0;
  assign sub_index = addr_q[5:3];
  assign sub_space = addr_q[9:6] == 4'd1 && sub_index < 3'd6 && !addr_q[2];
  assign sub_reg = addr_q[2:0];
  assign forwarded = sub_space && sub_reg != 3'd2;

  assign access = state == ACCESS && !stall;
  assign stall = write_q && forwarded && fwd_valid;

  // registers
  logic [25:0] error_q;
  logic [5:0]  synth_pending;
  logic [5:0]  synth_active;
  logic [4:0]  mode [6];
  logic [14:0] nco [6];
  logic [9:0]  scale [6];
  logic [25:0] error_set;
  logic        write_global;
  logic        write_sub;

  assign error_set = {align_error, sum_clipped, bad_index, sts_cfg_error, sts_error, sts_late};
  assign write_global = access && write_q && global_space;
  assign write_sub = access && write_q && sub_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      sum_shift <= 2'd3;
      synth_pending <= '0;
      synth_active <= '0;
    end else begin
      if (write_global && addr_q[2:0] == 3'd1)
        run <= wdata_q[0];
      if (write_global && addr_q[2:0] == 3'd5)
        sum_shift <= wdata_q[1:0];

      if (write_global && addr_q[2:0] == 3'd6)
        synth_pending <= (synth_pending & ~synth_take) | wdata_q[5:0];
      else
        synth_pending <= synth_pending & ~synth_take;
      synth_active <= (synth_active | synth_take) & ~synth_done;
    end
  end

  // error flags, clocked while a flag is raised or during a write access
  logic error_clk;

  clock_gate u_error_gate (
    .clk(clk),
    .enable(rst || |error_set || (state == ACCESS && write_q)),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst)
      error_q <= '0;
    else if (write_global && addr_q[2:0] == 3'd3)
      error_q <= (error_q & ~wdata_q[25:0]) | error_set;
    else
      error_q <= error_q | error_set;
  end

  // partition registers, clocked during a write access. The write decode of the
  // held address is too deep for an enable, so it still picks the register.
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(rst || (state == ACCESS && write_q)),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      for (int k = 0; k < NUM_SUBBANDS; k++) begin
        mode[k] <= '0;
        nco[k] <= '0;
        filter[k] <= '0;
        scale[k] <= '1;
      end
    end else begin
      for (int k = 0; k < NUM_SUBBANDS; k++) begin
        if (write_sub && sub_index == 3'(k)) begin
          case (sub_reg)
            3'd0: begin
              // while enabled only a write that clears enable is taken, as in the partition
              if (!mode[k][4] || !wdata_q[4])
                mode[k] <= wdata_q[4:0];
            end
            3'd1: nco[k] <= wdata_q[14:0];
            3'd2: filter[k] <= wdata_q[21:0];
            default: scale[k] <= wdata_q[9:0];
          endcase
        end
      end
    end
  end

  assign synth_req = synth_pending;

  // mode as the check reads it, and its writes, taken or not
  always_comb begin
    for (int k = 0; k < NUM_SUBBANDS; k++) begin
      mode_enable[k] = mode[k][4];
      mode_mu[k] = mode[k][1:0];
      mode_write[k] = write_sub && sub_index == 3'(k) && sub_reg == 3'd0;
    end
  end

  // forward
  always_ff @(posedge clk) begin
    if (rst)
      fwd_valid <= 1'b0;
    else if (write_sub && forwarded)
      fwd_valid <= 1'b1;
    else if (fwd_ready)
      fwd_valid <= 1'b0;
  end

  // the buffer is read only while fwd_valid is high, so it may load on any write
  // access that finds it empty
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(rst || (state == ACCESS && write_q && !fwd_valid)),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    fwd_mask <= 6'b1 << sub_index;
    case (sub_reg)
      3'd0: begin
        fwd_addr <= 8'h00;
        fwd_data <= {27'd0, wdata_q[4:0]};
      end
      3'd1: begin
        fwd_addr <= 8'h01;
        fwd_data <= {17'd0, wdata_q[14:0]};
      end
      default: begin
        fwd_addr <= 8'h02;
        fwd_data <= {22'd0, wdata_q[9:0]};
      end
    endcase
  end

  // revision field, set in the layout's metal
  logic [7:0] revision;

  revision_ties #(
    .WIDTH(8),
    .VALUE(8'h05)
  ) u_revision (
    .value(revision)
  );

  // read data, held until the next access
  logic [31:0] global_value;
  logic [31:0] sub_value;

  always_comb begin
    case (addr_q[2:0])
      3'd0: global_value = {ID_BLOCK_CODE, ID_SUBBANDS, revision};
      3'd1: global_value = {31'd0, run};
      3'd2: global_value = {6'd0, synth_busy, running, sts_bank_ok, sts_pending, sts_bank, sts_loaded};
      3'd3: global_value = {6'd0, error_q};
      3'd4: global_value = {4'd0, time_value};
      3'd5: global_value = {30'd0, sum_shift};
      3'd6: global_value = {26'd0, synth_pending | synth_active};
      default: global_value = '0;
    endcase
  end

  always_comb begin
    sub_value = '0;
    for (int k = 0; k < NUM_SUBBANDS; k++) begin
      if (sub_index == 3'(k)) begin
        case (sub_reg)
          3'd0: sub_value = {27'd0, mode[k]};
          3'd1: sub_value = {17'd0, nco[k]};
          3'd2: sub_value = {10'd0, filter[k]};
          default: sub_value = {22'd0, scale[k]};
        endcase
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(rst || (state == ACCESS && !write_q)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // the condition stays because rdata must hold through a reset, while the hclk
  // side may still take it
  always_ff @(posedge read_clk) begin
    if (access && !write_q) begin
      if (global_space)
        rdata <= global_value;
      else if (sub_space)
        rdata <= sub_value;
      else
        rdata <= '0;
    end
  end

endmodule
