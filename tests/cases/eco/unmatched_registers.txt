# Deliberate bad input: a pattern that matches no register
dispatch.no_such_register*
