# The router's repair also buffers nets against crosstalk, which no limit of the sign-off asks
# for, and which filled a large block with buffers until it was turned off.
set_signoff_parts -noise_cures 0
