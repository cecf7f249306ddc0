# Functional constraints with a misspelt port

source constraints/clocks_900.sdc
source constraints/func.sdc

set_load 5 [get_ports instr_reday]
