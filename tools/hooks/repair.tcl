# Repair settings of the layout tool

# Leave out the repair's cures for coupled nets, which no limit of this design asks for. On the
# top they added 145,504 buffers along the corridor and the global route then overflowed.
set_signoff_parts -noise_cures 0
