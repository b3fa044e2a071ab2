# sourced by every layout stage under laypnr (FLOW_TOOL_SETTINGS)

# no buffers against crosstalk, which no limit of the specification asks for
set_signoff_parts -noise_cures 0
