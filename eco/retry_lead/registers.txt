# Registers whose next state the change alters
dispatch.retry_distance*
