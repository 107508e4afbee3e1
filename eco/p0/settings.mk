# grade P0: the functional clock in ps, and A0's core outline (width and height in um), which keeps
# every macro and pin where A0 has it
P0_CLK_PERIOD := 1000
P0_CORE_OUTLINE := 127.224 127.440

# layout settings of the grade, passed to the flow's scripts in their environment: none, which keeps
# the top's scan chain ends where A0 has them
P0_LAYOUT :=
