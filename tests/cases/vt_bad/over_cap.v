// Four of ten standard cells are SLVT (40%); the tap, the spacer and the memory are not counted
module scutum_spgemm (core_clk,
    op_tvalid,
    res_tvalid);
 input core_clk;
 input op_tvalid;
 output res_tvalid;

 wire stage_0;
 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire stage_4;
 wire stage_5;
 wire stage_6;
 wire stage_7;
 wire stage_8;

 DFFHQNx1_ASAP7_75t_SL \u_loader.valid_q  (.CLK(core_clk),
    .D(op_tvalid),
    .QN(stage_0));
 INVx2_ASAP7_75t_SL _101_ (.A(stage_0),
    .Y(stage_1));
 BUFx2_ASAP7_75t_SL _102_ (.A(stage_1),
    .Y(stage_2));
 AND2x2_ASAP7_75t_SL _103_ (.A(stage_2),
    .B(op_tvalid),
    .Y(stage_3));
 BUFx2_ASAP7_75t_R _104_ (.A(stage_3),
    .Y(stage_4));
 INVx1_ASAP7_75t_R _105_ (.A(stage_4),
    .Y(stage_5));
 OR2x2_ASAP7_75t_R _106_ (.A(stage_5),
    .B(stage_1),
    .Y(stage_6));
 BUFx2_ASAP7_75t_R _107_ (.A(stage_6),
    .Y(stage_7));
 INVx1_ASAP7_75t_R _108_ (.A(stage_7),
    .Y(stage_8));
 DFFHQNx1_ASAP7_75t_L \u_packer.valid_q  (.CLK(core_clk),
    .D(stage_8),
    .QN(res_tvalid));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_SL FILLER_0 ();
 fakeram7_256x32 \g_set[0].g_a_bank[0].u_bank.u_ram  (.clk(core_clk));
endmodule
