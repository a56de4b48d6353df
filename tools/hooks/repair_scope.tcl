# The router's repair also buffers nets that switching neighbours could disturb, which no limit of
# the sign-off asks for. On the sign-off's wires that took 1,126 buffers in one ECO round and
# overfilled a guide, so the ECO leaves those cures out.
set_signoff_parts -noise_cures 0
