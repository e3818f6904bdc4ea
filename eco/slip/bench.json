{
  "plusargs": [
    "+test=workload +drop=slip",
    "+test=latency +drop=slip",
    "+test=loop +drop=slip",
    "+test=lanes +case=lanes_slip +drop=slip",
    "+test=dither +drop=slip",
    "+test=ahb +drop=slip",
    "+test=reload +drop=slip",
    "+test=reset_sample +case=reset +drop=slip",
    "+test=reset_fabric +case=fabric +drop=slip",
    "+test=slip_workload",
    "+test=slip_measure",
    "+test=slip_commit"
  ]
}
