"""Clock edges of the testbench, so that ring frames can be placed against samples."""

# Times count quarter nanoseconds. Both clocks start low at time zero, at the
# periods of the signed-off configuration (clk 7.5 ns, ring_clk 50 ns).
CLK = 30
RING = 200
SHIFTS = 40


def clk_edge(cycle):
    return CLK // 2 + CLK * cycle


def ring_edge(index):
    return RING // 2 + RING * index


def first_clk_after(time):
    """Index of the first clk rising edge strictly after a time."""
    cycle = (time - CLK // 2) // CLK + 1
    while clk_edge(cycle) <= time:
        cycle += 1
    while cycle > 0 and clk_edge(cycle - 1) > time:
        cycle -= 1
    return cycle


def next_ring_fall(time):
    """Time of the first ring_clk falling edge strictly after a time."""
    return (time // RING + 1) * RING


def first_ring_after(time):
    """Index of the first ring_clk rising edge strictly after a time."""
    index = (time - RING // 2) // RING + 1
    while ring_edge(index) <= time:
        index += 1
    while index > 0 and ring_edge(index - 1) > time:
        index -= 1
    return index


def frame_from_fall(fall):
    """Shift edges and execute edge of a frame raised at a ring_clk falling edge."""
    first = first_ring_after(fall)
    return first, first + SHIFTS
