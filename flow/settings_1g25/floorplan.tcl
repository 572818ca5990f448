# The repairs at 800 ps put more buffers at the macro pins than those of A0, which filled the first
# luma channel to 28% against its 25% limit, so placement fills the channels to 10%.
set channel_place_density 10
