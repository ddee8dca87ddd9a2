# The [frozen] except list for checks that run before the ECO stage has written its own.
[frozen]
except = []
