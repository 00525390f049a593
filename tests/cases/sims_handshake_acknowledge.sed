# The core acknowledges the configuration request from the request itself,
# without the synchronizer
s/      ack <= req_sync;/      ack <= config_req;/
