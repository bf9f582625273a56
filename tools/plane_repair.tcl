# The layout tool's repair also cures coupling noise on nets into and over
# hardened blocks, which no limit of the plane asks for. At the top that put
# about 15,000 buffers on the inbound bus and the slot returns at release 1.0,
# so the cures are off there. The partition keeps the tool's defaults.
set_signoff_parts -noise_cures 0
