# Route repair of release 1.4's final block
#
# The sign-off routing check of the release-candidate run found one corner
# spacing marker on M3 at (179.271, 44.484) um between _070582_ and net11394,
# which the ECO stage's detailed route had not reported. The repair stage
# (flow/orfs.sh repair) routes both nets again on their guides with every
# other net held, and its rule check then looks around them. No pin, cell or
# other net changes.
rtm_eco_reroute _070582_
rtm_eco_reroute net11394
