# The hold register also loads on every configuration write, also while a
# send is in flight
s/    \.enable      (send_start),/    .enable      (send_start | config_write),/
