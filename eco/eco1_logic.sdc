# ============================================================================
# eco1_logic.sdc  Budgets for the ECO 1 logic alone
# ============================================================================

# The logic sits between registers of clk_core and clk_axi, so a virtual
# clk_core period bounds every path. Each side keeps a clock to output and
# a setup of the scan flops at ss, with room for the wires of the die.
create_clock -name eco_virtual -period 8.928

set_input_delay  1.5 -clock eco_virtual [all_inputs]
set_output_delay 2.0 -clock eco_virtual [all_outputs]
set_load 0.01 [all_outputs]

# The read words and their valid flags come from the two alignment
# buffers, 0.5 mm from the sums and from each other, so they arrive late.
set_input_delay 3.0 -clock eco_virtual [get_ports {wk_read_valid pb_read_valid wk_read_word[*] pb_read_word[*]}]
