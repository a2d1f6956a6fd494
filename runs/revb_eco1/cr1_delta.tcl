# CR1 delta, written by eco/cr1_metal/find_delta.py from build/luma_mc/revb/6_final.v
# Do not edit: run the generator again.
set cr1_delta {
    {move_driver {_079293_} Y {cr1_hold_raw}}
    {gate cr1_hold_inv INVx1_ASAP7_75t_L {A {cr1_hold_raw}} Y {cr1_hold_raw_n}}
    {gate cr1_hold_nor NOR2x1_ASAP7_75t_L {A {cr1_hold_raw_n} B {_035500_}} Y {_035435_}}
    {move_load {u_regs.err_count[0]} D {cr1_count0_d}}
    {gate cr1_clear_inv INVx1_ASAP7_75t_L {A {_035500_}} Y {cr1_err_clear_n}}
    {gate cr1_count0_mux AO22x1_ASAP7_75t_L {A1 {_035500_} A2 {_035501_} B1 {cr1_err_clear_n} B2 {_014686_}} Y {cr1_count0_d}}
    {move_load {u_regs.core_rdata[0]} D {cr1_rdata0_d}}
    {gate cr1_rdata0_inv INVx1_ASAP7_75t_L {A {_013160_}} Y {cr1_rdata0_n}}
    {gate cr1_rdata0_or OAI22x1_ASAP7_75t_L {A1 {cr1_rdata0_n} A2 {cr1_rdata0_n} B1 {_035307_} B2 {_035169_}} Y {cr1_rdata0_d}}
}
