# B0 rounds 6 to 9 of run r12j
# These rounds edit cells and nets of r12j's stage-by-stage B0 rounds by name, so they serve no other A0 database.
# They ran in the make chain of commit 933c1e5, where round 5 wrote b0_5_vt and round 9 wrote b0_vt, and this file
# is not part of the build. It keeps their parameters and the reasons for them.

# Round 6 (build/eco_q7) removes one buffer of round 4 and moves two to the middle of their wires on the two path
# classes that the slew buffers of rounds 2, 4 and 5 had put over the setup limit (REPAIR_BUFFER_EDITS, which names
# cells of the stage-by-stage run and stops on a database without them); sizes drivers to 85 ps on the extraction,
# lays out and estimates new nets on 0.055 kohm and 0.33 fF per um, above the median of round 4's over-limit nets,
# adds no buffer under BUFx5 for slew, and routes _18635_ and net31352 again with an M2 blockage on the track where
# _18635_'s pin pad came 20 nm corner to corner from clock_repeater32401's.
B0_REPAIR_6 := $(B0_REPAIR_3) REPAIR_SLEW_DONT_USE="BUFx2_* BUFx3_* BUFx4_* BUFx4f_*" \
	REPAIR_CHANGED_NET_RC="0.055 0.33" REPAIR_WIRE_RC="0.055 0.33" REPAIR_CHANGED_NET_TARGET=75 \
	REPAIR_REROUTE_NETS="_18635_ net31352" \
	REPAIR_BUFFER_EDITS="{remove wire42566} {move wire42625 126.0 101.52} {move wire40576 136.7 150.93}"
B0_ROUTE_6 := REPAIR_ROUTE_BLOCKAGES="{M2 126.536 80.604 126.560 80.622}"
$(eval $(call b0_round,6,b0_5_vt,b0_5_route,$(B0_REPAIR_6),b0_6_vt,$(B0_ROUTE_6)))
# Round 7 (build/eco_q8) removes round 2's wire40576, which the legalizer had put beside wire37838 at the far end of
# its wire (the middle lies over u_ctx_bank1 and u_ctx_bank2, where no row is free), with round 6's other parameters
B0_REPAIR_7 := $(B0_REPAIR_3) REPAIR_SLEW_DONT_USE="BUFx2_* BUFx3_* BUFx4_* BUFx4f_*" \
	REPAIR_CHANGED_NET_RC="0.055 0.33" REPAIR_WIRE_RC="0.055 0.33" REPAIR_CHANGED_NET_TARGET=75 \
	REPAIR_BUFFER_EDITS="{remove wire40576}"
$(eval $(call b0_round,7,b0_6_vt,b0_6_route,$(B0_REPAIR_7),b0_7_vt))
# Round 8 (build/eco_q9) repairs setup and hold only, after four edits at the causes of round 7's misses: wire38467,
# a BUFx24 6 um after wire38289's on the wire from reentry_valid to u_issue's credits (-3.7 ps), is removed; the
# drivers of the two 57 to 74 um wires whose routes came out over 100 ps at SS (wire42573, wire42680) move as BUFx16f
# to free sites near the middles of their two-net spans; and eco8_buf0 takes place25486/A off wire42602's wire to
# u_ctx_bank2's write data.
B0_REPAIR_8 := $(B0_REPAIR_3) REPAIR_STEPS="setup hold" \
	REPAIR_CHANGED_NET_RC="0.055 0.33" REPAIR_WIRE_RC="0.055 0.33" REPAIR_CHANGED_NET_TARGET=75 \
	REPAIR_BUFFER_EDITS="{remove wire38467} {move wire42573 117.70 93.15 BUFx16f_ASAP7_75t_L} \
	{move wire42680 132.30 53.19 BUFx16f_ASAP7_75t_SL} {insert eco8_buf0 net42592 173.5 100.98 BUFx12f_ASAP7_75t_L place25486/A}"
$(eval $(call b0_round,8,b0_7_vt,b0_7_route,$(B0_REPAIR_8),b0_8_vt))
# Round 9 (build/eco_q10) takes round 8's eco8_buf0 out again, since u_ctx_bank2's wd_in[166] lies on the bank's east
# edge beside place25486, and splits wire42602's wire with eco9_buf0 in the channel east of the bank, driving both.
B0_REPAIR_9 := $(B0_REPAIR_3) REPAIR_STEPS="setup hold" \
	REPAIR_CHANGED_NET_RC="0.055 0.33" REPAIR_WIRE_RC="0.055 0.33" REPAIR_CHANGED_NET_TARGET=75 \
	REPAIR_BUFFER_EDITS="{remove eco8_buf0} {insert eco9_buf0 wire42602/Y 176.09 110.70 BUFx12f_ASAP7_75t_L}"
$(eval $(call b0_round,9,b0_8_vt,b0_8_route,$(B0_REPAIR_9),b0_vt))
