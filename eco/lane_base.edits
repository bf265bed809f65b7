# lane, run 015 at 0.9804 ns: two slew misses of the routed database
#
# Clock leaf of sector 5 of the extract stage, 30 sinks: 62.9 ps of pin slew
# at TT against 60 ps. The leaf is a BUFx12 in LVT. As sign-off's timing of
# the routed database gives it, with the wires as they are, an SLVT swap
# leaves 61.3 ps, a BUFx16f 59.7 ps, a BUFx24 in LVT 58.5 ps and in SLVT
# 57.8 ps, with hold unchanged (+4.3 ps at FF). A split of the leaf, its far
# 15 sinks on a copy of the buffer, took hold to +0.4 ps on the flow's
# extraction of run 018's round.
resize clkbuf_leaf_7_u_extract.g_sector\[5\].sector_clk BUFx24_ASAP7_75t_SL
# placement buffer of 52 loads whose far pins reached 333.4 ps of slew at SS
# against 320 ps; an SLVT swap leaves 322.6 ps, a BUFx12f 300.3 ps
resize place4946 BUFx12f_ASAP7_75t_L
# The placement repair left that buffer beside its source, the inverter
# _46556_ at about (60, 81) um, while its 52 loads lie 50 um south, at 45 to
# 75 um by 20 to 31 um: routed anew in run 021 the trunk gave 396.5 ps at SS
# even with the BUFx12f. The buffer moves to its loads' centre, and the long
# wire goes to its input, a single load of the inverter.
move place4946 loads
# Run 021's routed lane missed hold at FF by 0.4 ps on one scan path,
# u_extract.s3_base[48] QN into u_extract.s3_base[20] SI with no cell between,
# launched from a leaf 35 ps earlier than the capture's. The launching flop
# goes from LVT to RVT (same outline and pins): with sign-off's parasitics of
# run 021 the path gains 9.4 ps of hold at FF, the block's worst hold becomes
# +3.2 ps on another path, and the flop's worst setup path keeps 794 ps.
swap u_extract.s3_base\[48\]$_DFF_P_ SDFHx1_ASAP7_75t_R
# Routed anew in run 021, three more placement-repair nets and one enable
# came within 31 ps of the 320 ps limit at SS or over it; each driver is sized
# up, with sign-off's parasitics of that run on the present wires:
# - net4039, 18 loads over 84 um from a BUFx2 at their north end: 357.6 ps,
#   207.3 ps with a BUFx12f
resize place4043 BUFx12f_ASAP7_75t_L
# - net4943, 47 loads 25 to 56 um north of their BUFx6f: 320.5 ps at SS and
#   318.4 ps at FF, 289.3 and 303.7 ps with a BUFx12f; it moves to its loads
#   as well
resize place4947 BUFx12f_ASAP7_75t_L
move place4947 loads
# - net4548, a BUFx5 over 56 um: 298.7 ps, 264.0 ps with a BUFx12f
resize place4552 BUFx12f_ASAP7_75t_L
# - _27815_, an RVT INVx1 over 53 um into the extract stage's clock-gate
#   enable: 289.5 ps, 103.5 ps with an LVT INVx3
resize _46381_ INVx3_ASAP7_75t_L
# These edits leave the worst hold at FF (+2.1 ps) and the worst setup at SS
# (+10.6 ps) of that run as they were; their own paths keep at least 58 ps.
