# Probe-1: PASS_END bit 25 flags an error raised during the pass
# The register and its enable take module spare_13, 115 um from the queue's error_event,
# and the select takes spare_11, beside the detector's driver of word bit 25.
# pass_start is taken at its own driver, whose net has two loads, because the buffered copy
# that runs past module 13 already drives eight.

# Clock the flag register on a pass start or an error
connect spare_13_nor_0/A    u_queue.error_event
connect spare_13_nor_0/B    pass_start
connect spare_13_nor_0/Y    eco_error_flag_enable_n
connect spare_13_inv_0/A    eco_error_flag_enable_n
connect spare_13_inv_0/Y    eco_error_flag_enable
connect spare_13_gate/GATE  eco_error_flag_enable

# Load the flag with the inverse of pass_start
connect spare_13_inv_1/A    pass_start
connect spare_13_inv_1/Y    eco_error_flag_next
connect spare_13_flop_0/D   eco_error_flag_next

# Select the flag into bit 25 of the queue word while PASS_END is written
connect _39299_/Y           eco_word_25_old
connect spare_11_nand_0/A   u_detector.end_step[0]
connect spare_11_nand_0/B   u_detector.end_step[1]
connect spare_11_nand_0/Y   eco_pass_end_written_n
connect spare_11_mux/S      eco_pass_end_written_n
connect spare_11_mux/A0     spare_13_flop_0/Q
connect spare_11_mux/A1     eco_word_25_old
connect spare_11_mux/X      u_detector.word[25]
