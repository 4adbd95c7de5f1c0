# laypnr's repairs also buffer nets into the memories and onto reset pins against crosstalk, which
# no limit of the block asks for and which crowds the channels at the memory pins
set_signoff_parts -noise_cures 0
