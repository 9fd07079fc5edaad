name,figure,value
rwb_tile,hold_slack_ns,0.05665
rwb_tile,period_ns,7.8125
rwb_tile,setup_slack_ns,0.212403
rwb_tile,timed_endpoints,39058
