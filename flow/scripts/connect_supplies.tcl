# Supply pins of new cells

# Buffers added by the step are not on the supplies until the global
# connection rules are applied again.
global_connect
