# rounds on the routed design after the mend rounds, each on a fresh
# extraction at sign-off's corner scaling, until one changes nothing
set electrical_rounds {1 2 3}

# the buffer put at a driver that no larger cell of its kind can serve
set electrical_buffer sg13g2_buf_8
