# The router-stage repair cures crosstalk noise on resets, block inputs and wires over
# hardened blocks, which no sign-off limit asks for. At the top it took about 6,300
# buffers on nets into and over the macro columns, so the cures are turned off.
set_signoff_parts -noise_cures 0
