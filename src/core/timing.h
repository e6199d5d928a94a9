#pragma once

#include <functional>
#include <map>
#include <string>
#include <vector>

namespace lihir {

struct TimingCorner {
  std::string name;     // slow or fast
  std::string liberty;  // the Liberty corner name
  double derate = 0;
};

struct NetTiming {
  std::string name;
  double setupSlack = 0;  // ns at slow, infinity when unconstrained
  double holdSlack = 0;   // ns at fast, infinity when unconstrained
  double load = 0;        // fF at slow
  double driverResistance = 0;  // kohm
  bool clock = false, dontTouch = false, supply = false, io = false;
};

struct PinTiming {
  std::string pin;  // instance/pin
  std::string net;
  double setupSlack = 0;
  double holdSlack = 0;
};

struct TimingExport {
  std::vector<TimingCorner> corners;
  std::vector<NetTiming> nets;
  std::vector<PinTiming> pins;
  std::map<std::string, int> netByName;
  std::map<std::string, std::vector<int>> pinsByNet;

  const NetTiming* net(const std::string& name) const;  // nullptr when absent
};

TimingExport readTiming(const std::string& path);

// The worst path of each endpoint, with the stages whose delay fill can add to its check
struct TimingPath {
  bool hold = false;  // a setup path at slow, or a hold path at fast
  std::string group, endpoint;
  double slack = 0;                                    // ns
  std::vector<std::pair<std::string, double>> stages;  // net, its delay on the path in ns
  std::vector<std::pair<std::string, double>> early;   // a hold path's launch clock and data stages
};

struct PathList {
  double setupReserve = 0, holdReserve = 0;  // ns of every path's slack that fill may not take
  std::vector<TimingPath> paths;
};

PathList readPaths(const std::string& path);

// Each net's share of the slack that the paths of one side keep above their reserve, in ps. A path's spare slack is
// shared among its stages in proportion to their delay on it, and a net keeps the smallest share that any path gives
// it. A first stage for which parting holds takes no share and no part of the path's delay.
std::map<std::string, double> pathShares(const PathList& paths, bool hold,
                                         const std::function<bool(const std::string&)>& parting = {});

// Delay in ps that the planners of a run drew on each net's share, one file a planner and round
std::map<std::string, double> readCharges(const std::vector<std::string>& paths);
void writeCharges(const std::string& path, const std::string& planner, const std::map<std::string, double>& charges);

}  // namespace lihir
