eco: net _000338_ would drive 9 pins, and a metal-only change cannot add its fanout buffer
