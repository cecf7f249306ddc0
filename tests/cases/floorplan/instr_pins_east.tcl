# Instruction pins moved to the east edge

dict set pin_plan east [concat [dict get $pin_plan west] [dict get $pin_plan east]]
dict set pin_plan west {}
