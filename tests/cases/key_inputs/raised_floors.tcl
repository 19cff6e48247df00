# floors above the setup of every key input of release 2.1 at both stages
set key_setup_floor_cts 200
set key_setup_floor_groute 200
