# Clock constraints of the crossing check's test design
ctx.addClock("fast_clk", 100)
ctx.addClock("slow_clk", 50)
