# hold repair of an ECO before its first route
# Sourced by the ECO script with its margin in ::hold_margin. laypnr's repair also pads
# ends that meet the margin narrowly; -hold_missed_only leaves those as they are, because
# at the top's B0 of release 1.1 that padding put a delay cell on dsp_ready and took
# 28 ps of setup from every path of the port, with no hold miss to mend.
repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -max_buffer_percent 1
