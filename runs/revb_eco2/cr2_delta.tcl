# CR2 delta, written by eco/cr2_metal/find_delta.py from build/luma_mc/revb_eco1/6_final.v
# Do not edit: run the generator again.
set cr2_delta {
    {move_driver {_079550_} Y {cr2_write_pic_raw}}
    {move_driver {_079552_} Y {cr2_write_pic_raw_n}}
    {gate cr2_write_pic_nor NOR2x1_ASAP7_75t_L {A {cr2_write_pic_raw_n} B {_002086_}} Y {_035628_}}
    {gate cr2_write_pic_inv INVx1_ASAP7_75t_L {A {_035628_}} Y {_035630_}}
    {move_load {u_regs.core_ack} D {cr2_ack_d}}
    {gate cr2_ack_inv INVx1_ASAP7_75t_L {A {_018717_}} Y {cr2_ack_d_n}}
    {gate cr2_ack_aoi AOI22x1_ASAP7_75t_L {A1 {cr2_ack_d_n} A2 {cr2_ack_d_n} B1 {cr2_write_pic_raw} B2 {_002086_}} Y {cr2_ack_d}}
    {move_load {u_regs.core_rdata[0]} D {_013160_}}
    {move_load {spare_g67_inv0} A {_013159_}}
    {move_load {u_regs.core_rdata[1]} D {cr1_rdata0_d}}
}
