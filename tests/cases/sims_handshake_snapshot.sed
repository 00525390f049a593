# The status snapshot also loads while the status request is high
s/    \.enable      (snapshot_load),/    .enable      (snapshot_load | status_req),/
