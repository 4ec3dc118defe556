s/instance = "u_hist"/instance = "u_swap"/
s/instance = "u_gram"/instance = "u_hist"/
s/instance = "u_swap"/instance = "u_gram"/
