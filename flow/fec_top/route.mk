# Detailed routing passes of fec_top, a stage input of the route stage
# Run top-r9's detailed router reached one violation in its seventeenth pass (pass 16) and kept that one M2 short
# through pass 42, a further 2 h 30 min at up to 7 min a pass, without clearing it. With this end iteration the
# router runs passes 0 to 17 (4 h 36 min on 15 threads in run top-r9). The ECO stage routes again the signal nets
# that the route stage's final violation report names.
TOP_DRT_END_ITERATION = 17
