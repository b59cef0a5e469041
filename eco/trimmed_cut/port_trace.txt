# Runs of the bench whose port traces differ from release 1.0's because this change acts in them,
# one a line: the run's name and the reason. make signoff fails if one of them is equal to 1.0's
# or another run differs.
paths a trimmed acknowledgment meets flow-wide congestion and cuts its path's weight
registers the ID register reads version 2
resets the ID register reads version 2
random.1 a trimmed acknowledgment meets flow-wide congestion and cuts its path's weight
