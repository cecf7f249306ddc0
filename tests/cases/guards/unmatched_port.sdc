# Functional constraints with a misspelt port

source constraints/func.sdc

set_load 5 [get_ports instr_reday]
