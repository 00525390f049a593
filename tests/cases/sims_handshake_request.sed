# The configuration request drops on a low synchronized acknowledge, so it
# falls one pclk cycle after it rose, before the acknowledge has crossed
s/      end else if (ack_sync) begin/      end else if (!(ack_sync)) begin/
