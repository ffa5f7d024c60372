# Both resets stay released from time zero.
+reset_ns=0
