module tb;
  import txdfe_pkg::*;

  localparam int P = FIR_PAIRS;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst;
  logic [1:0]   rate;
  logic         run;
  logic         x_valid;
  logic [15:0]  x_i, x_q;
  logic         x_first, x_play;
  logic         z_valid;
  logic [15:0]  z_i, z_q;
  logic         coef_we;
  logic [4:0]   coef_word;
  logic [255:0] coef_data;
  logic [5:0]   len0, len1;
  logic         swap_req, swap_cancel;
  logic         bank, pending, bank_ok, coef_drop, hist_done;
  logic         scan_en = 1'b0;

  fir dut (.*);

  // reference model
  logic [15:0] cmem [2][32][16];
  int          hist_i[$];
  int          hist_q[$];
  bit          m_bank, m_pending, m_ok, m_drop;
  longint      cycle;
  longint      exp_due[$];
  logic [15:0] exp_i[$];
  logic [15:0] exp_q[$];
  int          exp_k[$];
  int          errors;
  int          checked;
  int          nonzero;
  int          saturated;
  int          swaps_taken;
  int          drops;
  longint      last_x;

  function automatic int xi(int n);
    return n < 0 ? 0 : hist_i[n];
  endfunction
  function automatic int xq(int n);
    return n < 0 ? 0 : hist_q[n];
  endfunction
  function automatic logic [15:0] sat16(longint v);
    if (v > 32767) return 16'h7fff;
    if (v < -32768) return 16'h8000;
    return v[15:0];
  endfunction

  function automatic int eff_len(int len, int r);
    int l;
    l = len;
    if (l > 32) l = 32;
    if (l > (3 * P << r)) l = 3 * P << r;
    return l;
  endfunction

  int sat_s, cnt_s;
  always @(posedge clk) begin
    bit take;
    bit nb;
    cycle++;
    if (rst) begin
      m_bank = 0; m_pending = 0; m_ok = 0; m_drop = 0;
    end else begin
      // outputs of this cycle
      if (bank !== m_bank || pending !== m_pending || bank_ok !== m_ok || coef_drop !== m_drop) begin
        $display("ERROR %0d: status bank %b/%b pending %b/%b ok %b/%b drop %b/%b", cycle,
                 bank, m_bank, pending, m_pending, bank_ok, m_ok, coef_drop, m_drop);
        errors++;
      end
      if (z_valid !== 1'b0) begin
        if (z_valid !== 1'b1 || exp_due.size() == 0 || exp_due[0] != cycle) begin
          $display("ERROR %0d: unexpected z_valid (next due %0d)", cycle, exp_due.size() != 0 ? exp_due[0] : -1);
          errors++;
        end else begin
          if (z_i !== exp_i[0] || z_q !== exp_q[0]) begin
            $display("ERROR %0d: k %0d z %h %h expected %h %h", cycle, exp_k[0], z_i, z_q, exp_i[0], exp_q[0]);
            errors++;
          end
          checked++;
          if (z_i != 0) nonzero++;
          if (z_i == 16'h7fff || z_i == 16'h8000) begin saturated++; sat_s++; end
          cnt_s++;
          void'(exp_due.pop_front()); void'(exp_i.pop_front()); void'(exp_q.pop_front()); void'(exp_k.pop_front());
        end
      end else if (exp_due.size() && exp_due[0] <= cycle) begin
        $display("ERROR %0d: missing z_valid due %0d", cycle, exp_due[0]);
        errors++;
        void'(exp_due.pop_front()); void'(exp_i.pop_front()); void'(exp_q.pop_front()); void'(exp_k.pop_front());
      end

      // model update with this cycle's inputs
      take = m_pending && (!run || (x_valid && (x_first || !x_play)));
      nb = m_bank ^ take;
      if (take) swaps_taken++;
      m_drop = coef_we && m_pending;
      if (m_drop) drops++;
      if (coef_we && !m_pending)
        for (int l = 0; l < 16; l++) cmem[!m_bank][coef_word][l] = coef_data[16*l +: 16];
      if (x_valid) begin
        int k, L;
        longint ai, aq;
        if (!run) begin $display("ERROR: x_valid while run low"); errors++; end
        if (dut.u_schedule.write_pending || dut.u_schedule.move_pending || dut.u_schedule.boundary_pending) begin
          $display("ERROR %0d: word move still pending at the next sample", cycle);
          errors++;
        end
        hist_i.push_back(int'($signed(x_i)));
        hist_q.push_back(int'($signed(x_q)));
        k = hist_i.size() - 1;
        L = eff_len(nb ? len1 : len0, rate);
        ai = 0; aq = 0;
        if (m_ok || take)
          for (int j = 0; j < 16 * L; j++) begin
            longint c;
            c = longint'($signed(cmem[nb][j / 16][j % 16]));
            ai += c * (xi(k - 513 - j) + xi(k - 512 + j));
            aq += c * (xq(k - 513 - j) + xq(k - 512 + j));
          end
        exp_due.push_back(cycle + (48 << rate) + 32);
        exp_k.push_back(k);
        exp_i.push_back(sat16((ai + 16384) >>> 15));
        exp_q.push_back(sat16((aq + 16384) >>> 15));
        last_x = cycle;
      end
      m_bank = nb;
      m_ok = m_ok || take;
      m_pending = ((m_pending && !take) || swap_req) && !swap_cancel;
    end
  end

  // stimulus
  int amp;
  int slot_len;
  int slot_pos;
  bit play;
  int cscale;

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic clear_inputs();
    x_valid = 0; coef_we = 0; swap_req = 0; swap_cancel = 0; x_first = 0;
  endtask

  function automatic logic [15:0] rnd16(int a);
    int v;
    case (a >= 32768 ? $urandom_range(0, 9) : 9)
      0: return 16'h8000;
      1: return 16'h7fff;
      default: begin
        v = int'($urandom_range(0, 2 * a)) - a;
        if (v > 32767) v = 32767;
        if (v < -32768) v = -32768;
        return v[15:0];
      end
    endcase
  endfunction

  function automatic logic [255:0] rnd_word(int scale);
    logic [255:0] w;
    // a negative scale gives halves and quarters, which make round_15 meet exact ties
    if (scale < 0) begin
      for (int l = 0; l < 16; l++)
        case ($urandom_range(0, 4))
          0: w[16*l +: 16] = 16'h4000;
          1: w[16*l +: 16] = 16'hc000;
          2: w[16*l +: 16] = 16'h2000;
          3: w[16*l +: 16] = 16'he000;
          default: w[16*l +: 16] = 16'h0000;
        endcase
      return w;
    end
    for (int l = 0; l < 16; l++) w[16*l +: 16] = rnd16(scale);
    return w;
  endfunction

  // x stream: one sample every S cycles while run is high
  int     sample_gap;
  bit     stream_on;
  always @(negedge clk) begin
    x_valid <= 0;
    x_first <= 0;
    if (stream_on && run) begin
      if (sample_gap == 0) begin
        x_valid <= 1;
        x_i <= rnd16(amp);
        x_q <= rnd16(amp);
        if (slot_pos == 0) begin
          play = $urandom_range(0, 2) != 0;
          slot_len = $urandom_range(6, 40);
        end
        x_first <= slot_pos == 0;
        x_play <= play;
        slot_pos = (slot_pos + 1) % slot_len;
        sample_gap = (48 << rate) - 1;
      end else begin
        sample_gap--;
      end
    end
  end

  // one coefficient word, 32 to 40 cycles after the last
  task automatic write_word(int w, logic [255:0] d);
    coef_we = 1; coef_word = 5'(w); coef_data = d;
    tick();
    coef_we = 0;
    tick($urandom_range(31, 39));
  endtask

  task automatic program_idle(int len, int scale);
    int l;
    l = len < 1 ? 1 : (len > 32 ? 32 : len);
    // a scale of zero picks one that keeps most results inside 16 bits
    if (scale == 0) scale = int'(8000.0 * 32768.0 * 3.0 / ($sqrt(32.0 * l) * amp));
    if (scale > 32768) scale = 32768;
    for (int w = 0; w < 32; w++) write_word(w, rnd_word(scale));
    if (bank) len0 = 6'(len); else len1 = 6'(len);
    tick(4);
  endtask

  task automatic request_swap();
    swap_req = 1; tick(); swap_req = 0;
  endtask

  task automatic wait_swap(int limit);
    int n;
    n = 0;
    while (pending && n < limit) begin tick(); n++; end
    if (pending) begin $display("ERROR: swap not taken"); errors++; end
  endtask

  task automatic stop_run();
    // run falls well clear of a sample so every earlier z has left
    while (cycle - last_x < 40 || cycle - last_x > 44) tick();
    run = 0;
    stream_on = 0;
    // the last sample never sees a successor
    if (exp_due.size() > 1) begin $display("ERROR: %0d results still queued", exp_due.size()); errors++; end
    exp_due.delete(); exp_i.delete(); exp_q.delete(); exp_k.delete();
    tick(2);
    if (hist_done !== 1'b0) begin $display("ERROR: hist_done stayed high after run fell"); errors++; end
  endtask

  task automatic start_run(int r);
    int n;
    n = 0;
    while (!hist_done) begin tick(); n++; end
    if (n > 300) begin $display("ERROR: history clear took %0d cycles", n); errors++; end
    rate = 2'(r);
    hist_i.delete(); hist_q.delete();
    tick($urandom_range(1, 5));
    run = 1;
    slot_pos = 0;
    sample_gap = $urandom_range(0, 10);
    stream_on = 1;
  endtask

  task automatic run_samples(int n);
    tick(n * (48 << rate));
  endtask

  task automatic scenario(int r, int len_a, int len_b, int samples);
    $display("scenario rate %0d len %0d then %0d (last: %0d of %0d saturated)", r, len_a, len_b, sat_s, cnt_s);
    sat_s = 0; cnt_s = 0;
    // first filter loaded while run is low
    program_idle(len_a, cscale);
    request_swap();
    tick(2);
    if (pending) begin $display("ERROR: swap not taken at once while run low"); errors++; end
    start_run(r);
    run_samples(samples);
    // second filter during run; a request withdrawn first, then a real one
    program_idle(len_b, cscale);
    request_swap();
    tick(3);
    swap_cancel = 1; tick(); swap_cancel = 0;
    run_samples(3);
    if (pending) begin $display("ERROR: withdrawn swap still pending"); errors++; end
    request_swap();
    // a write while the swap is pending is dropped
    tick(2);
    if (pending) write_word(0, '1);
    wait_swap(200 * (48 << rate));
    run_samples(samples);
    stop_run();
  endtask

  int nsamp;

  initial begin
    rst = 1; run = 0; rate = 0; stream_on = 0;
    clear_inputs();
    x_i = 0; x_q = 0; x_play = 0; coef_word = 0; coef_data = 0;
    len0 = 0; len1 = 0;
    amp = 32768; cscale = 3000; play = 0; slot_len = 8;
    if (!$value$plusargs("samples=%d", nsamp)) nsamp = 1200;
    tick(20);
    rst = 0;
    // reset clears the history within a few hundred cycles
    begin
      int n;
      n = 0;
      while (!hist_done && n < 400) begin tick(); n++; end
      if (!hist_done) begin $display("ERROR: hist_done not set after reset"); errors++; end
      else $display("history cleared %0d cycles after reset", n);
    end

    if ($test$plusargs("sweep")) begin
      // every length at every rate, long enough to reach the far end of the history
      amp = 20000; cscale = 0;
      for (int r = 0; r < 3; r++)
        for (int len = 0; len <= 34; len++) begin
          program_idle(len == 33 ? 40 : (len == 34 ? 63 : len), cscale);
          request_swap();
          tick(2);
          start_run(r);
          run_samples(nsamp);
          stop_run();
        end
      $display("P=%0d checked %0d results, %0d errors", P, checked, errors);
      if (errors != 0 || checked == 0) $fatal(1, "FAIL");
      $display("PASS");
      $finish;
    end
    cscale = 32768; amp = 32768;
    scenario(0, 1, 18, nsamp);
    cscale = 0; amp = 20000;
    scenario(0, 32, 7, nsamp);
    scenario(1, 18, 32, nsamp);
    cscale = 32768; amp = 4000;
    scenario(1, 1, 0, nsamp / 2);
    cscale = 0; amp = 30000;
    scenario(2, 32, 18, nsamp);
    scenario(2, 1, 63, nsamp / 2);
    cscale = 0; amp = 32768;
    scenario(0, 13, 40, nsamp / 2);
    scenario(1, 25, 31, nsamp / 2);
    scenario(2, 9, 24, nsamp / 2);
    cscale = -1; amp = 32768;
    scenario(1, 1, 3, nsamp / 2);

    $display("P=%0d nonzero %0d saturated %0d", P, nonzero, saturated);
    $display("P=%0d checked %0d results, %0d swaps, %0d drops, %0d errors", P, checked, swaps_taken, drops, errors);
    if (errors != 0 || checked == 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
