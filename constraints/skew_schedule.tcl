# Each entry names its sinks (get_pins patterns for macro clock pins or port registers), the offset from the mean
# of the ordinary flops in ns (negative is earlier), the path it serves and the reason.
#
# Every macro clock pin is clocked 0.40 ns early at ss, about 0.15 ns at ff. A macro launches its reads on the
# falling edge and takes its addresses and selects straight from port registers, so hold at ff on its inputs is
# the only short side of its paths (run R16). The offset takes its margin from write setup, read hold and the
# delay loops into din0, each of which keeps more than 1.8 ns. The port registers keep the ordinary clock, since
# hold at ff is as short on their logic side as on their macro side.
set skew_schedule {
    {
        name window_table
        pins {u_window/u_table/u_macro/clk0 u_window/u_table/u_macro/clk1}
        offset_ns -0.40
        path {port registers to din0, addr0, csb0, web0, addr1 and csb1}
        reason {hold at ff +0.091 ns on din0 against setup of +9.4 ns, with clk0 0.30 ns behind its earliest port register}
    }
    {
        name delay256
        pins {u_fft/u_delay256/u_macro/clk0 u_fft/u_delay256/u_macro/clk1}
        offset_ns -0.40
        path {port registers to addr0, addr1 and the selects, and the stage 1 input registers to din0}
        reason {hold at ff +0.200 ns on addr1 against loop setup of +2.5 ns from rdata1 through the subtract to din0}
    }
    {
        name delay128
        pins {u_fft/u_delay128/u_macro/clk0 u_fft/u_delay128/u_macro/clk1}
        offset_ns -0.40
        path {port registers to addr0, addr1 and the selects, and the stage 2 input registers to din0}
        reason {hold at ff +0.244 ns on csb0 against loop setup of +2.3 ns from rdata1 through the subtract to din0}
    }
    {
        name twiddle
        pins {u_fft/u_twiddle/u_macro/clk0 u_fft/u_twiddle/u_macro/clk1}
        offset_ns -0.40
        path {port registers to din0, addr0, csb0, web0, addr1 and csb1}
        reason {hold at ff +0.234 ns on din0 against setup of +9.0 ns}
    }
    {
        name bins
        pins {u_rotacc/u_bins/u_macro/clk0 u_rotacc/u_bins/u_macro/clk1}
        offset_ns -0.40
        path {port registers to din0, addr0, csb0, web0, addr1 and csb1}
        reason {hold at ff +0.179 ns on addr1 against setup of +9.6 ns}
    }
    {
        name accum_i
        pins {u_rotacc/u_accum_i/u_macro/clk0 u_rotacc/u_accum_i/u_macro/clk1}
        offset_ns -0.40
        path {port registers to din0, addr0, csb0, web0, addr1 and csb1}
        reason {hold at ff +0.126 ns on csb0 against setup of +9.0 ns, with clk0 0.26 ns behind its earliest port register and 24 hold cells on its inputs in R16}
    }
    {
        name accum_q
        pins {u_rotacc/u_accum_q/u_macro/clk0 u_rotacc/u_accum_q/u_macro/clk1}
        offset_ns -0.40
        path {port registers to din0, addr0, csb0, web0, addr1 and csb1}
        reason {hold at ff +0.182 ns on din0 against setup of +9.2 ns}
    }
}
