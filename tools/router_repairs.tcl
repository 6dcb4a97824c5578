# the router's design repair also buffers nets into and over hardened blocks and memories against
# crosstalk, which no limit of the specification asks for and which sign-off does not time; at the
# top it put 5,887 buffers into 5,418 nets at global routing (RSZ-9972), with no slew, capacitance
# or fanout limit broken before it
set_signoff_parts -noise_cures 0
