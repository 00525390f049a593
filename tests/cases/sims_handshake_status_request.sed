# The core drops its status request on the acknowledge itself, without the
# synchronizer
s/    end else if (ack_sync) begin/    end else if (status_ack) begin/
