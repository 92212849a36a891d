# Written by scripts/eco_frozen.py (make eco-frozen) from the ECO's build:
# the delta and the new cells. Do not edit; run the target again after a
# change of the ECO.
# The check counts no fill: the 525 release 1.0 fillers on sites that new
# cells took are not listed here (the ECO's build lists them).

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on release 1.0's routed database: ports, pins, outline, the place of every released cell and the clock tree stay; the exceptions are the released cells of the changed cones that the delta removes, and the new scan flops and lockup latches, which are new sinks of the clock tree"
except = [
    # 84 released cells of the changed cones, removed by the delta
    '_060730_',
    '_060732_',
    '_060733_',
    '_060735_',
    '_060736_',
    '_060738_',
    '_060739_',
    '_060742_',
    '_070573_',
    '_072325_',
    '_072326_',
    '_072327_',
    '_072328_',
    '_072329_',
    '_072330_',
    '_087259_',
    '_087265_',
    '_087266_',
    '_087268_',
    '_087269_',
    '_087270_',
    '_087271_',
    '_087272_',
    '_087273_',
    '_087274_',
    '_087275_',
    '_087276_',
    '_087277_',
    '_087278_',
    '_087279_',
    '_087280_',
    '_087281_',
    '_087282_',
    '_087283_',
    '_087284_',
    '_087285_',
    '_087286_',
    '_087287_',
    '_087288_',
    '_087289_',
    '_087290_',
    '_087291_',
    '_087292_',
    '_087293_',
    '_087294_',
    '_087295_',
    '_087296_',
    '_087297_',
    '_087298_',
    '_087299_',
    '_087300_',
    '_087301_',
    '_087302_',
    '_087303_',
    '_087304_',
    '_090143_',
    '_090144_',
    '_090145_',
    '_090146_',
    '_090147_',
    '_090148_',
    '_090149_',
    '_090150_',
    '_090151_',
    '_090152_',
    '_090153_',
    '_090154_',
    '_090155_',
    '_090156_',
    '_090157_',
    '_090158_',
    '_090159_',
    '_090160_',
    '_090161_',
    '_090162_',
    '_090163_',
    '_090164_',
    '_090165_',
    '_090166_',
    '_090167_',
    '_090168_',
    '_090169_',
    '_090170_',
    'hold8813',
    # 76 new clock sinks: scan flops and lockup latches
    'scan_lockup_eco_0',
    'scan_lockup_eco_1',
    'scan_lockup_eco_2',
    'scan_lockup_eco_3',
    'scan_lockup_eco_4',
    'scan_lockup_eco_5',
    'u_out.accepted_clip\[0\]$_SDFF_PP0_',
    'u_out.accepted_clip\[1\]$_SDFF_PP0_',
    'u_out.clip_bins\[0\]$_SDFF_PP0_',
    'u_out.clip_bins\[10\]$_SDFF_PP0_',
    'u_out.clip_bins\[11\]$_SDFF_PP0_',
    'u_out.clip_bins\[12\]$_SDFF_PP0_',
    'u_out.clip_bins\[13\]$_SDFF_PP0_',
    'u_out.clip_bins\[14\]$_SDFF_PP0_',
    'u_out.clip_bins\[15\]$_SDFF_PP0_',
    'u_out.clip_bins\[1\]$_SDFF_PP0_',
    'u_out.clip_bins\[2\]$_SDFF_PP0_',
    'u_out.clip_bins\[3\]$_SDFF_PP0_',
    'u_out.clip_bins\[4\]$_SDFF_PP0_',
    'u_out.clip_bins\[5\]$_SDFF_PP0_',
    'u_out.clip_bins\[6\]$_SDFF_PP0_',
    'u_out.clip_bins\[7\]$_SDFF_PP0_',
    'u_out.clip_bins\[8\]$_SDFF_PP0_',
    'u_out.clip_bins\[9\]$_SDFF_PP0_',
    'u_out.port_clip\[0\]$_DFFE_PP_',
    'u_out.port_clip\[1\]$_DFFE_PP_',
    'u_out.spare_clip\[0\]$_DFFE_PP_',
    'u_out.spare_clip\[1\]$_DFFE_PP_',
    'u_regs.snapshot_q\[100\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[101\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[102\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[103\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[104\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[105\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[106\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[107\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[108\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[109\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[110\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[111\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[112\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[113\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[114\]$_SDFFE_PP0P_',
    'u_regs.snapshot_q\[99\]$_SDFFE_PP0P_',
    'u_status_hs.dst_data\[100\]$_DFFE_PP_',
    'u_status_hs.dst_data\[101\]$_DFFE_PP_',
    'u_status_hs.dst_data\[102\]$_DFFE_PP_',
    'u_status_hs.dst_data\[103\]$_DFFE_PP_',
    'u_status_hs.dst_data\[104\]$_DFFE_PP_',
    'u_status_hs.dst_data\[105\]$_DFFE_PP_',
    'u_status_hs.dst_data\[106\]$_DFFE_PP_',
    'u_status_hs.dst_data\[107\]$_DFFE_PP_',
    'u_status_hs.dst_data\[108\]$_DFFE_PP_',
    'u_status_hs.dst_data\[109\]$_DFFE_PP_',
    'u_status_hs.dst_data\[110\]$_DFFE_PP_',
    'u_status_hs.dst_data\[111\]$_DFFE_PP_',
    'u_status_hs.dst_data\[112\]$_DFFE_PP_',
    'u_status_hs.dst_data\[113\]$_DFFE_PP_',
    'u_status_hs.dst_data\[114\]$_DFFE_PP_',
    'u_status_hs.dst_data\[99\]$_DFFE_PP_',
    'u_status_hs.held_q\[100\]$_DFFE_PP_',
    'u_status_hs.held_q\[101\]$_DFFE_PP_',
    'u_status_hs.held_q\[102\]$_DFFE_PP_',
    'u_status_hs.held_q\[103\]$_DFFE_PP_',
    'u_status_hs.held_q\[104\]$_DFFE_PP_',
    'u_status_hs.held_q\[105\]$_DFFE_PP_',
    'u_status_hs.held_q\[106\]$_DFFE_PP_',
    'u_status_hs.held_q\[107\]$_DFFE_PP_',
    'u_status_hs.held_q\[108\]$_DFFE_PP_',
    'u_status_hs.held_q\[109\]$_DFFE_PP_',
    'u_status_hs.held_q\[110\]$_DFFE_PP_',
    'u_status_hs.held_q\[111\]$_DFFE_PP_',
    'u_status_hs.held_q\[112\]$_DFFE_PP_',
    'u_status_hs.held_q\[113\]$_DFFE_PP_',
    'u_status_hs.held_q\[114\]$_DFFE_PP_',
    'u_status_hs.held_q\[99\]$_DFFE_PP_',
]
