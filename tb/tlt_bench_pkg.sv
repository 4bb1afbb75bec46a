// Testbench arithmetic from the datapath page

`timescale 1ns/1ps

package tlt_bench_pkg;

  // Saturate to a signed width
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  // Sign-extend the low bits of a value
  function automatic longint wrap(input longint value, input int bits);
    longint masked;
    masked = value & ((longint'(1) <<< bits) - 1);
    if (((masked >>> (bits - 1)) & 1) != 0) masked = masked - (longint'(1) <<< bits);
    return masked;
  endfunction

  // Carrier wipe-off tables
  function automatic int wipe_cos(input int p);
    int table_values [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
    return table_values[p & 15];
  endfunction

  function automatic int wipe_sin(input int p);
    int table_values [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};
    return table_values[p & 15];
  endfunction

  // Angle of a table entry above the start of its sector, 2^16 to a turn
  function automatic int wipe_angle(input int p);
    int angles [4] = '{1480, 2037, 2059, 2616};
    return angles[p & 3];
  endfunction

  // Sector of a sample from the phase's top half and the carried error
  function automatic int wipe_sector(input logic [31:0] theta, input int error);
    return ((int'(theta[31:16]) + error) & 16'hFFFF) >> 12;
  endfunction

  // Error carried to the next sample
  function automatic int wipe_error_next(input logic [31:0] theta, input int error);
    int u;
    u = (int'(theta[31:16]) + error) & 16'hFFFF;
    return (u & 12'hFFF) - wipe_angle(u >> 12);
  endfunction

  // Transmit sine and cosine
  function automatic int tx_cos(input int q);
    real angle;
    angle = 2.0 * 3.141592653589793 * real'(q & 63) / 64.0;
    return int'($floor(127.0 * $cos(angle) + 0.5));
  endfunction

  function automatic int tx_sin(input int q);
    real angle;
    angle = 2.0 * 3.141592653589793 * real'(q & 63) / 64.0;
    return int'($floor(127.0 * $sin(angle) + 0.5));
  endfunction

  // Gold code of two G2 taps, chip k at bit k
  // A tap outside 1 to 10 selects a constant 0.
  function automatic logic [1022:0] gold_code(input int tap_a, input int tap_b);
    logic [10:1]   g1;
    logic [10:1]   g2;
    logic [1022:0] chips;
    logic          stage_a;
    logic          stage_b;
    logic          feedback1;
    logic          feedback2;
    g1 = '1;
    g2 = '1;
    for (int k = 0; k < 1023; k++) begin
      stage_a = (tap_a >= 1 && tap_a <= 10) ? g2[tap_a] : 1'b0;
      stage_b = (tap_b >= 1 && tap_b <= 10) ? g2[tap_b] : 1'b0;
      chips[k] = g1[10] ^ stage_a ^ stage_b;
      feedback1 = g1[3] ^ g1[10];
      feedback2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      g1 = {g1[9:1], feedback1};
      g2 = {g2[9:1], feedback2};
    end
    return chips;
  endfunction

  // Transmit sample {I, Q} of an NCO state
  function automatic logic [19:0] tx_sample(input logic [31:0] theta, input logic chip, input int amplitude);
    longint c;
    int     q;
    longint i_value;
    longint q_value;
    c = chip ? -1 : 1;
    q = int'(theta[31:26]);
    i_value = saturate((longint'(amplitude) * c * tx_cos(q) + 64) >>> 7, 10);
    q_value = saturate((longint'(amplitude) * c * tx_sin(q) + 64) >>> 7, 10);
    return {i_value[9:0], q_value[9:0]};
  endfunction

  // Correlator channel
  class channel_model;
    int            id;
    logic [11:0]   control;
    logic [1022:0] chips;
    logic [31:0]   code_fcw;
    logic [31:0]   carr_fcw;
    logic [31:0]   theta;
    int            wipe_error;
    logic [31:0]   fraction;
    int            half_chip;
    int            slew;
    longint        acc [6];
    logic [31:0]   mid_theta;
    int            prompt_i;
    int            prompt_q;
    int            prompt_phase;
    bit            sampled;
    bit            disturbed;
    bit            prompt_disturbed;

    function new(int number);
      id = number;
      control = 12'h000;
      chips = gold_code(0, 0);
      code_fcw = 32'h0EF70C1D;
      carr_fcw = 32'h0;
      theta = 32'h0;
      wipe_error = 0;
      fraction = 32'h0;
      half_chip = 0;
      slew = 0;
      foreach (acc[k]) acc[k] = 0;
      mid_theta = 32'h0;
      prompt_i = 0;
      prompt_q = 0;
      prompt_phase = 0;
      sampled = 1'b0;
      disturbed = 1'b0;
      prompt_disturbed = 1'b0;
    endfunction

    // Apply a register write of this channel
    // A phase write, or a disable, after the epoch's first sample disturbs the epoch's prompt. A frequency write
    // does not, because it only bends the phase ramp.
    function void write(int register, logic [31:0] data);
      case (register)
        0: begin
          control = data[11:0] & 12'hFF3;
          chips = gold_code(int'(control[7:4]), int'(control[11:8]));
          if (!control[0]) begin
            foreach (acc[k]) acc[k] = 0;
            disturbed |= sampled;
          end
        end
        1: code_fcw = data;
        2: carr_fcw = data;
        3: slew = (slew + int'(data[10:0])) & 11'h7FF;
        4: begin
          theta = data;
          disturbed |= sampled;
        end
        default: ;
      endcase
    endfunction

    // Clear CTRL.run: the tiles keep the sums of the epoch's samples so far for the epoch that ends next
    function void stop();
      disturbed |= sampled;
    endfunction

    // Process one valid sample, then advance the NCOs while enabled
    function void step(int raw_i, int raw_q, int clean_i, int clean_q, bit mid);
      int          p;
      int          s_re;
      int          s_im;
      int          b_re;
      int          b_im;
      int          index [3];
      longint      value;
      logic [32:0] sum;
      if (mid) mid_theta = theta;
      sampled = 1'b1;
      if (!control[0]) begin
        disturbed = 1'b1;
        return;
      end
      s_re = control[1] ? clean_i : raw_i;
      s_im = control[1] ? clean_q : raw_q;
      p = wipe_sector(theta, wipe_error);
      wipe_error = wipe_error_next(theta, wipe_error);
      b_re = s_re * wipe_cos(p) + s_im * wipe_sin(p);
      b_im = s_im * wipe_cos(p) - s_re * wipe_sin(p);
      index[0] = ((half_chip + 1) >> 1) % 1023;
      index[1] = half_chip >> 1;
      index[2] = ((half_chip + 2045) % 2046) >> 1;
      for (int tap = 0; tap < 3; tap++) begin
        value = chips[index[tap]] ? -1 : 1;
        acc[2 * tap] = wrap(acc[2 * tap] + b_re * value, 28);
        acc[2 * tap + 1] = wrap(acc[2 * tap + 1] + b_im * value, 28);
      end
      theta = theta + carr_fcw;
      sum = {1'b0, fraction} + {1'b0, code_fcw};
      fraction = sum[31:0];
      half_chip = (half_chip + int'(sum[32]) + (slew > 0 ? 1 : 0)) % 2046;
      if (slew > 0) slew = slew - 1;
    endfunction

    // Dump word k
    function logic [47:0] word(int k);
      logic [39:0] payload;
      if (k < 6) begin
        payload = 40'(acc[k]);
      end else if (k == 6) begin
        payload = {29'(0), 11'(half_chip)} << 29 | {11'(0), fraction[31:3]};
      end else begin
        payload = {8'h00, theta};
      end
      return {4'(id), 3'(k), 1'b0, payload};
    endfunction

    // Latch the prompt port and restart the accumulators
    function void epoch_end();
      prompt_i = int'(wrap(acc[2] >>> 12, 16));
      prompt_q = int'(wrap(acc[3] >>> 12, 16));
      prompt_phase = int'(mid_theta[31:16]);
      prompt_disturbed = disturbed;
      disturbed = 1'b0;
      sampled = 1'b0;
      foreach (acc[k]) acc[k] = 0;
    endfunction
  endclass

  // Vectoring CORDIC angle of Pm times conj(Po), started at phi_m - phi_o
  function automatic int steer_angle(input int pm_re, input int pm_im, input int po_re, input int po_im,
                                     input int phi_m, input int phi_o);
    int     atan_table [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};
    longint z_re;
    longint z_im;
    longint x;
    longint y;
    longint x_next;
    longint a;
    z_re = longint'(pm_re) * po_re + longint'(pm_im) * po_im;
    z_im = longint'(pm_im) * po_re - longint'(pm_re) * po_im;
    x = z_re >>> 12;
    y = z_im >>> 12;
    a = longint'(phi_m) - phi_o;
    if (x < 0) begin
      x = -x;
      y = -y;
      a = a + 32768;
    end
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        a = a + atan_table[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        a = a - atan_table[i];
      end
      x = x_next;
    end
    return int'(wrap(a, 16));
  endfunction

  // Code phase difference, wrapped into plus or minus 1,023 half-chips
  function automatic longint code_difference(input logic [39:0] code_m, input logic [39:0] code_o);
    longint difference;
    longint span;
    span = longint'(2046) <<< 29;
    difference = longint'(code_m) - longint'(code_o);
    if (difference >= (longint'(1023) <<< 29)) difference = difference - span;
    else if (difference < -(longint'(1023) <<< 29)) difference = difference + span;
    return difference;
  endfunction

  // Steering loop filter, lock detector and code loop
  class steering_model;
    int     kp;
    int     ki;
    int     kc;
    int     min_mag;
    int     lock_window;
    int     lock_epochs;
    longint integ;
    longint freq;
    longint code;
    int     theta_e;
    bit     held;
    int     lock_count;
    bit     lock;

    function new();
      kp = 9;
      ki = 13;
      kc = 4;
      min_mag = 16'h0100;
      lock_window = 8;
      lock_epochs = 4;
      integ = 0;
      freq = 0;
      code = 0;
      theta_e = 0;
      held = 1'b0;
      lock_count = 0;
      lock = 1'b0;
    endfunction

    // One epoch, which measures theta_e even when held
    // The code loop runs only when both channels' code words reached the collector.
    function void update(bit enable, bit incomplete, int pm_re, int pm_im, int po_re, int po_im,
                         int phi_m, int phi_o, logic [39:0] code_m, logic [39:0] code_o, bit code_ready,
                         bit disturbed = 1'b0);
      longint error;
      int     mag_m;
      int     mag_o;
      bit     too_small;
      bit     in_window;
      theta_e = steer_angle(pm_re, pm_im, po_re, po_im, phi_m, phi_o);
      mag_m = (pm_re < 0 ? -pm_re : pm_re) + (pm_im < 0 ? -pm_im : pm_im);
      mag_o = (po_re < 0 ? -po_re : po_re) + (po_im < 0 ? -po_im : po_im);
      too_small = mag_m < min_mag || mag_o < min_mag;
      held = !enable || incomplete || disturbed || too_small;
      if (!held) begin
        error = longint'(theta_e) <<< 10;
        integ = saturate(integ + (error >>> ki), 32);
        freq = saturate(integ + (error >>> kp), 32);
        if (code_ready) code = code_difference(code_m, code_o) >>> (12 + kc);
      end
      in_window = (theta_e < 0 ? -theta_e : theta_e) <= lock_window * 256;
      if (held || !in_window) lock_count = 0;
      else if (lock_count < 15) lock_count = lock_count + 1;
      lock = lock_count > 0 && lock_count >= lock_epochs;
    endfunction

    function logic [31:0] phase_field();
      return {15'h0, held, 16'(theta_e)};
    endfunction
  endclass

endpackage
