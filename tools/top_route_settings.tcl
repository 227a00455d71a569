# Router settings for the top's global route, sourced by its pre-route hook
#
# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which none of the top's limits asks for and the sign-off timing
# does not count: at run 08 that was 9,380 buffers (818 um2) on the nets over
# the lanes and SRAMs. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
