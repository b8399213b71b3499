# cbfp_array after detailed placement

# Buffers from placement repair come without supply connections until the
# flow's final stage, so connect them here for the placed database's checks.
global_connect
