# Outline of release 2.0 in place of the frozen one

set frozen_core {214.272 142.830}
