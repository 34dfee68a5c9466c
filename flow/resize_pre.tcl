# FANOUT LIMIT
# A strong buffer driving 60 to 105 pins read about twice its estimated slew once extracted (full-r1: net5791,
# BUFx10 to 72 pins, 139 ps on the placement estimate and 278 ps extracted), because the estimate undercounts the
# resistance of a wide tree. The flow's repair therefore splits every net above 32 loads. Sign-off reads the
# constraints without this limit.
set_max_fanout 32 [current_design]
